#!/usr/bin/env python3
"""Cell count and area share of each Vt flavor in a netlist."""
import argparse
import re
import sys

FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(SL|L|R))\s+\S+\s*\(", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt", type=float, default=None,
                        help="fail when the SLVT share of cells (percent) is above this")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    counts = {name: 0 for name in FLAVORS.values()}
    for match in CELL.finditer(text):
        counts[FLAVORS[match.group(2)]] += 1
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"vt_share: no ASAP7 cells in {args.netlist}")

    print(f"cells {total}")
    for name, count in counts.items():
        print(f"{name} {count} {100.0 * count / total:.1f}%")
    slvt = 100.0 * counts["SLVT"] / total
    if args.max_slvt is not None and slvt > args.max_slvt:
        sys.exit(f"vt_share: SLVT is {slvt:.1f}% of cells, over {args.max_slvt}%")


if __name__ == "__main__":
    main()
