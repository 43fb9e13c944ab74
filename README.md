# vhub

vhub is the USB 3.2 virtual hub and multi-device DMA controller of a server BMC. The host
sees one SuperSpeed Plus upstream port with a hub and eight virtual devices behind it. The
block parses the protocol packets that the link layer hands over on a 64-bit stream, maps
them to 256 endpoint contexts, keeps payloads in a 32 KB pool of 16 SRAM macros and moves
them to and from BMC DRAM with descriptor-driven DMA engines on a 128-bit AXI4 manager. It is
implemented flat on ASAP7 at 1.0 GHz, with on-block 2:1 and 4:1 clock dividers for the bus
and link sides.

![Placement of vhub, coloured by unit](doc/images/placement.png)

The picture is the placed database of run 03 (`make picture`, `flow/scripts/picture.py`):
the pool's four macro columns in the middle with their bank registers in the channels, the
context and descriptor SRAMs to their west, the link-side units along the west edge and the
bus-side units to the east. Colours: pool blue, context pipeline orange, arbiter red, packet
engine dark green, RX path light green, TX path olive, hub and demultiplexer cyan, link port
pink, DMA engines purple, AXI manager brown, descriptor fetcher lilac, message port light
brown; grey cells are logic that synthesis left without a unit name.

## Status

The trial netlist is placed. The design is **not signed off**: clock tree, routing, GDS and
a whole sign-off run are still to come, and two testbench runs fail on open design faults
(see below). Figures are from commit `TBD` unless a row names another.

| target | limit | measured | run |
|---|---|---|---|
| clk_core worst setup slack at placement (SS, ideal clocks) | >= -50 ps | +5.7 ps | run 03 |
| clk_bus worst setup slack at placement | >= -100 ps | +238.1 ps | run 03 |
| clk_link worst setup slack at placement | >= -200 ps | +118.4 ps | run 03 |
| cells after synthesis (`DMA_ENGINES = 4`) | about 50,000 | 64,487 | run 03 |
| SLVT share of cells | <= 28% | 9.3% (synthesis), 4.4% (placed) | run 03 |
| starting utilization | 52% | 51.97% | run 03 |
| outline | near square | 223.72 x 223.83 um die | run 03 |
| duplex words per 1,000 link cycles | >= 1000 | 1000 | bench `test=workload` |
| DMA beats per 1,000 bus cycles | >= 1000 | 1000 | bench `test=workload` |
| response latency | <= 5 link cycles | 5 | bench `test=latency` |
| setup and hold at SS and FF, both modes, routed | >= 0 | not run | |
| clock insertion and skew | 350 / 420 ps, 80 ps | not run | |
| static IR drop per rail | <= 3% | not run | |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `vhub.sv` is the top |
| `tb/` | the self-checking top-level testbench and its reference model |
| `tests/unit/` | unit benches; `tests/formal/` the arbiter's proof |
| `model/` | Murphi models of the protocol layer and the context pipeline (`make model`) |
| `constraints/` | `vhub.sdc`, one file for the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings and our own Tcl stages; `scripts/check_floorplan.tcl` |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, units, design review, testbench, protocol model |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools and commands

The project needs the `signoff` command installed on the machine: it is the project's
sign-off, and only its SIGNOFF PASS counts as signed off. It also uses OpenROAD-flow-scripts
(`FLOW_HOME`, default `/opt/orfs/flow`), OpenROAD, Yosys with read_slang, Verilator, Icarus
Verilog, KLayout's Python module and rumur (Debian package `rumur`, for `make model` only).

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench and mutants checks, the flow through placement with its tool checks, `signoff run --early` on the placed database and the floorplan and scan check |
| `make place` | synthesis through placement, each stage rerun only when its inputs' content changed |
| `make bench` | `signoff run signoff/vhub.toml --only lock,design,bench` |
| `make unit` | the unit benches |
| `make model` | the Murphi models (outside CI) |

`build/` is where every stage writes; make it a link to a cache folder before the first run.
