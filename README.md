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

The trial netlist is placed within its timing bounds, and the first clock tree has been
built. The design is **not signed off**: detailed routing stops on pin access at the pool
macros (runs 04 and 05), so there is no routed database, GDS or whole sign-off run yet, and the first
clock tree misses its insertion and skew limits (`signoff/pending`). Each figure names its
run (`runs/`). The placement figures are from run 03 (commit `8cfcfe4`); since then the RTL
changed only in the page allocator's last-page hand-over and the reset of `axi_wlast`, and
every landing places the design again in CI. The bench and mutant figures are from commit
`2e58d14`.

| target | limit | measured | run |
|---|---|---|---|
| clk_core worst setup slack at placement (SS, ideal clocks) | >= -50 ps | +5.7 ps | run 03 |
| clk_bus worst setup slack at placement | >= -100 ps | +238.1 ps | run 03 |
| clk_link worst setup slack at placement | >= -200 ps | +118.4 ps | run 03 |
| pool read, SRAM to read register, at placement | >= 0 | +527.6 ps | run 03 |
| arbiter stages one and two, at placement | >= 0 | +101.0, +149.1 ps | run 03 |
| cells after synthesis (`DMA_ENGINES = 4`) | about 50,000 | 64,487 | run 03 |
| SLVT share of cells | <= 28% | 9.3% (synthesis), 4.4% (placed) | run 03 |
| starting utilization | 52% | 51.97% | run 03 |
| outline | near square | 223.72 x 223.83 um die | run 03 |
| duplex words per 1,000 link cycles | >= 1000 | 1000 | bench `test=workload` |
| DMA beats per 1,000 bus cycles | >= 1000 | 1000 | bench `test=workload` |
| response latency | <= 5 link cycles | 5 | bench `test=latency` |
| mutants caught, all / control | >= 26 of 30, >= 14 of 20 | 28, 15 | sign-off `--only mutants` |
| clock insertion, clk_core / divided | <= 350 / 420 ps | 567 / about 600 ps (miss) | run 04 |
| clock skew within a domain | <= 80 ps | 127 core, 146 bus (miss) | run 04 |
| setup and hold at SS and FF, both modes, routed | >= 0 | not run | |
| static IR drop per rail | <= 3% | not run | |
| DRC, LVS, coverage, gate-level simulation, equivalence | pass | not run | |

`DMA_ENGINES` is 4, the lowest value allowed and the one nearest 50,000 cells: the units
came out well above the plan's estimates (run 01). The design is one flat level, so there
is no hierarchy for flat timing.

Known weaknesses, found by the models, the benches or by reasoning:

* The arbiter's 255-grant fairness bound is proven only to 40 cycles from reset and checked
  in simulation; the unbounded proof did not converge in 26 minutes. Its safety properties
  (no grant of a busy context, loans never over four) and a 4-cycle progress bound are
  proven unbounded.
* Seven mutants survive: two in the DMA engine that look unreachable or equivalent, the hub
  answer pointer (the pops come in pairs), the context pipeline's zero-count free, the
  fetcher's refill pick with a full queue, the packet engine's abort push, and a page leak in
  one engine for packets over 768 bytes that no run exposes yet.
* The packet engine answers every request only while the host keeps at most 10 open; a
  response beyond that is dropped (stated in the interface specification).
* The protocol model checks the OUT and IN endpoints in separate runs; together they passed
  11 million states without finishing.
* The AXI and message port handshakes close through an AND gate after their register, fed
  by the bus quiesce register in the clock unit.
* After a bus reset the OUT share and IN allotment counts restart at zero, so firmware must
  configure its endpoints again.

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
| `make ci` | the test command: sign-off's lock, design, bench and mutants checks, the four-state reset check, the flow through placement with its tool checks, `signoff run --early` on the placed database and the floorplan and scan check |
| `make xcheck` | four-state reset simulation in Icarus (`tests/xcheck/`): no control output unknown after reset; `+skip_resets` is the bad input it must fail on |
| `make place` | synthesis through placement, each stage rerun only when its inputs' content changed |
| `make bench` | `signoff run signoff/vhub.toml --only lock,design,bench` |
| `make unit` | the unit benches |
| `make model` | the Murphi models (outside CI) |

`build/` is where every stage writes; make it a link to a cache folder before the first run.
