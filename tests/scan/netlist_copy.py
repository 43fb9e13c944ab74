#!/usr/bin/env python3
"""Netlist copy for simulation."""

import re
import sys

DECLARATION = re.compile(r"^ (?:wire|input|output|inout)(?: \[\d+:\d+\])? (\\\S+ |\S+);", re.M)
INSTANCE = re.compile(r"^( \w+ )(\\\S+ |\S+)( \()", re.M)
OUTPUT = re.compile(r"^ output(?: \[\d+:\d+\])? (\S+);", re.M)
ASSIGN = re.compile(r"^ assign (\S+) = (\\\S+ |\S+);", re.M)


def shorted_ports(text):
    outputs = set(OUTPUT.findall(text))
    found = []
    for port, source in ASSIGN.findall(text):
        if port in outputs and re.search(r"\.(Y|QN|Q|GCLK)\(" + re.escape(port) + r"\)", text):
            found.append(f"{port} (assigned from {source.strip()})")
    return found


# Kept as it is when unchanged, so the simulator is not built again
def write_if_changed(path, text):
    try:
        if open(path).read() == text:
            return
    except FileNotFoundError:
        pass
    open(path, "w").write(text)


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()

    # A port moved onto a new net while a cell still drives a net of the
    # port's name: in Verilog both drive the port
    shorted = shorted_ports(text)
    if shorted:
        raise SystemExit(f"{source}: output ports driven by a cell and by an assign, so shorted to an "
                         "internal net of their own name: " + ", ".join(shorted))

    # Buffers named after the net they drive. Nets and instances share one name
    # space in Verilog and every simulator rejects the clash, so the instance
    # gets a suffix.
    nets = {name.strip() for name in DECLARATION.findall(text)}
    instances = {name.strip() for _, name, _ in INSTANCE.findall(text)}
    renamed = 0

    def rename(match):
        nonlocal renamed
        name = match.group(2).strip()
        if name not in nets:
            return match.group(0)
        new = name + "_cell"
        while new in nets or new in instances:
            new += "_cell"
        instances.add(new)
        renamed += 1
        return match.group(1) + new + (" " if name.startswith("\\") else "") + match.group(3)

    text = INSTANCE.sub(rename, text)
    write_if_changed(target, text)
    print(f"{len(instances) - renamed} instances, {renamed} renamed away from net names")


if __name__ == "__main__":
    main()
