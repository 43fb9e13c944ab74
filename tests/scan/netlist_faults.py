#!/usr/bin/env python3
"""Netlist copy with one scan fault, for the check's self-test."""

import re
import sys

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\S+) \((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\((\\\S+ |[^()\s]*)\)")


def main():
    fault, source, target = sys.argv[1:4]
    text = open(source).read()
    instances = [(m.start(3), m.end(3), m.group(1), m.group(2).strip(), m.group(3))
                 for m in INSTANCE.finditer(text)]

    # Test enable tied low on the first clock gate that drives scan flops
    if fault == "gate":
        flop_clocks = set()
        for *_, master, _, body in instances:
            if master.startswith("SDF"):
                flop_clocks.update(net for pin, net in PIN.findall(body) if pin == "CLK")
        for start, end, master, name, body in instances:
            pins = dict(PIN.findall(body))
            if master.startswith("ICG") and pins.get("GCLK") in flop_clocks:
                body = re.sub(r"\.SE\([^()]*\)", ".SE(1'b0)", body)
                text = text[:start] + body + text[end:]
                print(f"{name.lstrip(chr(92))}: SE tied low")
                break
        else:
            raise SystemExit("no clock gate that drives a scan flop directly")

    # One flop out of its chain: the next flop takes over its SI net, and its
    # own SI is tied low, so the chain is one flop short
    elif fault == "skip":
        by_si = {}
        scan = []
        for start, end, master, name, body in instances:
            if master.startswith("SDF"):
                pins = dict(PIN.findall(body))
                by_si[pins["SI"]] = (start, end, name, body)
                scan.append((start, end, name, body, pins))
        for start, end, name, body, pins in scan[len(scan) // 2:]:
            following = by_si.get(pins["QN"])
            if following:
                next_start, next_end, next_name, next_body = following
                next_body = next_body.replace(f".SI({pins['QN']})", f".SI({pins['SI']})")
                body = body.replace(f".SI({pins['SI']})", ".SI(1'b0)")
                # Later text first, so the earlier offsets stay valid
                edits = sorted([(start, end, body), (next_start, next_end, next_body)], reverse=True)
                for edit_start, edit_end, edit_body in edits:
                    text = text[:edit_start] + edit_body + text[edit_end:]
                print(f"{name.lstrip(chr(92))} taken out of its chain, "
                      f"{next_name.lstrip(chr(92))} now scans its SI net")
                break
        else:
            raise SystemExit("no flop whose QN drives the next SI directly")

    else:
        raise SystemExit(f"unknown fault {fault}")

    open(target, "w").write(text)


if __name__ == "__main__":
    main()
