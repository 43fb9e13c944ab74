#!/usr/bin/env python3
"""Content stamp for make: rewrites STAMP only when the inputs' contents change."""
import argparse
import hashlib
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--var", action="append", default=[],
                        help="NAME=VALUE setting that is part of the inputs")
    args = parser.parse_intermixed_args()

    digest = hashlib.sha256()
    for setting in args.var:
        digest.update(b"var\0" + setting.encode() + b"\0")
    for name in args.inputs:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp: input {name} does not exist")
        digest.update(b"file\0" + path.name.encode() + b"\0")
        with path.open("rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)

    stamp = pathlib.Path(args.stamp)
    text = digest.hexdigest() + "\n"
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"stamp: {stamp.name} changed")


if __name__ == "__main__":
    main()
