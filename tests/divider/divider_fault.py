#!/usr/bin/env python3
"""Netlist copy with the link divider's clear removed, for the check's self-test."""

import re
import sys

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\S+) \((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\((\\\S+ |[^()\s]*)\)")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()
    cells = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        name = match.group(2).strip().lstrip("\\")
        pins = dict(PIN.findall(match.group(3)))
        cells[name] = (match.group(1), pins, match.start(3), match.end(3))
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = (name, pin)

    divider = next((name for name in cells if re.match(r"u_clocks\.link_divider\b", name)), None)
    if divider is None:
        raise SystemExit("no link divider register in the netlist")

    # Through buffers to the gate that computes the next state
    net = cells[divider][1]["D"]
    gate, _ = drivers[net]
    while re.match(r"^(BUF|HB)", cells[gate][0]):
        gate, _ = drivers[cells[gate][1]["A"]]

    # The gate's input from the hold register is tied to its value while the
    # hold is off, so the link divider keeps toggling through a core reset
    master, pins, start, end = cells[gate]
    for pin, net in pins.items():
        if pin in OUTPUTS:
            continue
        inversions = 0
        source_name, source_pin = drivers.get(net, (None, None))
        while source_name and re.match(r"^(BUF|HB|INV)", cells[source_name][0]):
            inversions += cells[source_name][0].startswith("INV")
            source_name, source_pin = drivers.get(cells[source_name][1]["A"], (None, None))
        if source_name and re.match(r"u_clocks\.divider_hold\b", source_name) and source_pin == "QN":
            value = 1 ^ (inversions % 2)
            body = text[start:end].replace(f".{pin}({net})", f".{pin}(1'b{value})")
            text = text[:start] + body + text[end:]
            print(f"{gate} ({master}) drives {divider}: pin {pin} tied to {value}, no longer from the hold")
            break
    else:
        raise SystemExit(f"{gate} ({master}) reads no divider hold")

    open(target, "w").write(text)


if __name__ == "__main__":
    main()
