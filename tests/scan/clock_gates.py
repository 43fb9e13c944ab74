#!/usr/bin/env python3
"""Models of the clock gates that a netlist uses."""

import re
import sys

# Yosys builds nothing from the statetable of an ICG cell, so every ICG
# master gets this model of latch_posedge_precontrol
MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


# Kept as it is when unchanged, so the simulator is not built again
def write_if_changed(path, text):
    try:
        if open(path).read() == text:
            return
    except FileNotFoundError:
        pass
    open(path, "w").write(text)


def main():
    netlist, output = sys.argv[1], sys.argv[2]
    names = sorted(set(re.findall(r"^ (ICG\w+) ", open(netlist).read(), re.M)))
    write_if_changed(output, "".join(MODEL.format(name=name) for name in names))
    print(f"{len(names)} clock gate models: {' '.join(names)}")


if __name__ == "__main__":
    main()
