# vhub

vhub is the USB 3.2 virtual hub and multi-device DMA controller of a server BMC. The host
sees one SuperSpeed Plus upstream port with a hub and eight virtual devices behind it. The
block parses the protocol packets that the link layer hands over on a 64-bit stream, maps
them to 256 endpoint contexts, keeps payloads in a 32 KB pool of 16 SRAM macros and moves
them to and from BMC DRAM with descriptor-driven DMA engines on a 128-bit AXI4 manager. It is
implemented flat on ASAP7 at 1.0 GHz, with on-block 2:1 and 4:1 clock dividers for the bus
and link sides.

![Final layout of vhub, coloured by unit](doc/images/layout.png)

The picture is the final layout of run 07 without fill and taps (`make picture-final`,
`flow/scripts/picture.py`): the 19 SRAMs in six columns across the middle with the pool's
bank registers in the channels between them, the link-side units along the west edge and the
bus-side units to the east and in the strips above and below. Colours: pool blue, context
pipeline orange, arbiter red, packet engine dark green, RX path light green, TX path olive, hub
and demultiplexer cyan, link port pink, DMA engines purple, AXI manager brown, descriptor
fetcher lilac, message port light brown; grey cells are clock, hold and repair buffers, cloned
clock gates and logic that synthesis left without a unit name.

## Status

The design is **not signed off**. Runs 06 and 07 took the full-size design through clock
trees, routing, an extracted finish and GDS, and the whole `signoff run signoff/vhub.toml`
of run 07 (recorded in `runs/signoff.csv`) gave SIGNOFF FAIL with 23 checks passed and five
failed: `rtl`, `ir`, `slack`, `clocks` and `electrical`. Each miss stands in
`signoff/pending` with its figure and cause, and the project's own checks run in
`make signoff`. The layout figures are from RTL commit `2e58d14`; the RTL has changed once
since, to make a zero-length data header with payload a payload error (commit `7c3b4bf`), and
the bench, coverage and mutant figures are from that commit.

**RTL freeze** is declared at commit `7c3b4bf`. The outline that the 52% starting utilization
gave is frozen with it: die 223.776 x 223.830 um, `die_area_um2` 50,087.8 (`flow/outline.json`,
which the floorplan now reads). From here on an RTL change needs a reason from a report, a
review or a failing test. The frozen RTL synthesizes to 64,470 cells and places in that outline
at 51.98% with +1.8, +208.7 and +117.8 ps of setup slack on core, bus and link at SS with
ideal clocks (run 08, a fresh-clone CI run with an empty HOME, 21 minutes). Run 09 took it
through the tree stages, and its setup repair at global route stopped with a router error
(GRT-0228), so the frozen RTL has no routed database yet.

| target | limit | measured | run |
|---|---|---|---|
| setup slack, func, SS, routed | >= 0 | -43.8 ps core (61 endpoints), +171.3 bus, +207.1 link (miss) | run 07, sign-off |
| hold slack, func, FF / TT / SS, routed | >= 0 | -132.8 / -78.0 / -37.5 ps (miss) | run 07, sign-off |
| clock insertion, clk_core / clk_bus / clk_link, SS | <= 350 / 420 / 420 ps | 516.5 / 600.7 / 373.1 ps (miss; run 06: 449.5 / 471.4 / 365.9) | run 07, `make check-clocks` |
| clock skew within a domain, SS | <= 80 ps | 243.2 core, 207.4 bus, 54.4 link (miss; run 06: 141.4, 102.0, 32.5) | run 07, `make check-clocks` |
| skew between launch and capture on crossings, SS | <= 80 ps | 323.0 bus to core (miss; run 06: 176.8) | run 07, `make check-clocks` |
| clock-pin slew at TT | <= 60 ps | 85.7 ps at 2 pins (miss) | run 07, sign-off |
| slew and capacitance | Liberty's limits | 1,095 pins over slew on tie-driven nets (miss); capacitance passes | run 07, sign-off |
| static IR drop per rail | <= 3% | VDD passes, VSS 3.23% (miss) | run 07, sign-off |
| routing DRC, LVS, DRC deck | clean | 0 router violations; sign-off routing, lvs and drc pass | run 07, sign-off |
| scan shift through all 8 chains, divider phase at every core phase | pass | pass, pass | run 07, `make own-checks` |
| SLVT share of cells | <= 28% | 6.26% | run 07, `make check-cells` |
| outline | near square, 52% starting utilization | 223.776 x 223.830 um die, 50,088 um2, 51.98% at the start, 56.2% final | run 07 |
| cells after synthesis (`DMA_ENGINES = 4`) | about 50,000 | 64,764 | run 07 |
| line and branch coverage | >= 90% | 98.4% lines, 97.9% branches (sign-off coverage passes) | commit `7c3b4bf` |
| duplex words per 1,000 link cycles | >= 1000 | 1000 | bench `test=workload` |
| DMA beats per 1,000 bus cycles | >= 1000 | 1000 | bench `test=workload` |
| response latency | <= 5 link cycles | 5 | bench `test=latency` |
| mutants caught, all / control | >= 26 of 30, >= 14 of 20 | 28, 15 | commit `7c3b4bf`, sign-off |
| gate-level simulation, synthesis to final equivalence | pass | pass | run 07, sign-off |
| RTL to final netlist comparison | pass | 4,303 register next states unproved (miss) | run 07, sign-off |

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
* Sign-off's RTL-to-netlist comparison leaves 4,303 register next states unproved (run 07), because
  224 RTL registers that synthesis merged or renamed have no partner in the final netlist.
  Gate-level simulation and the synthesis-to-final equivalence check pass.
* The clock trees are much slower once routed than their placement estimate: the tree builder
  puts the cloned clock gates on a tree of their own with branch nets of 40 to 60 fF, each
  about 100 ps once routed (run 07). Insertion, skew and crossing skew miss their limits, and
  the hold misses follow from them.
* The ECO stages (`make eco`) stop in detailed routing, so no repair runs on the routed
  database yet.
* In runs 06 and 07 one tie cell drove each constant across the die, which breaks the slew
  limit on those nets. The tree stage now gives each load its own tie cell (run 09), which
  has not reached sign-off yet.
* The scan and divider simulations run without delays, so hold in shift and tree skew are
  left to static timing. The divider check runs in func only, with the bus and link resets
  held inactive.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `vhub.sv` is the top |
| `tb/` | the self-checking top-level testbench and its reference model |
| `tests/unit/` | unit benches; `tests/formal/` the arbiter's proof; `tests/xcheck/`, `tests/scan/`, `tests/divider/` the four-state, scan shift and divider phase checks |
| `model/` | Murphi models of the protocol layer and the context pipeline (`make model`) |
| `constraints/` | `vhub.sdc`, one file for the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings and our own Tcl stages |
| `scripts/` | the floorplan and scan check, the clock check and the cell check |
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
| `make ci` | the test command: sign-off's lock, design, bench, mutants and coverage checks, the four-state reset check, the flow through placement with its tool checks, `signoff run --early` on the placed database and the floorplan and scan check |
| `make signoff` | the flow from a clean checkout to GDS (synthesis, floorplan, grid, scan, placement, clock trees with hold at FF, TT and SS, routing, finish, GDS; the ECO stages of `make eco` do not work yet and are left out), then `signoff run signoff/vhub.toml` and `make own-checks`; it fails if any part fails |
| `make own-checks` | what sign-off does not measure, on the final database: `make -C tests/scan` (scan shift through every chain), `make -C tests/divider` (divider phase with `rst_core_n` at every core phase), `make check-clocks` (insertion and skew per domain and on crossings, both modes and corners) and `make check-cells` (SLVT share, utilization, outline) |
| `make pad-sources` | writes sign-off's landing-pad feed points (`signoff/vhub_power.toml`, generated) from the power grid |
| `make xcheck` | four-state reset simulation in Icarus (`tests/xcheck/`): no control output unknown after reset; `+skip_resets` is the bad input it must fail on |
| `make place` | synthesis through placement, each stage rerun only when its inputs' content changed |
| `make bench` | `signoff run signoff/vhub.toml --only lock,design,bench` |
| `make unit` | the unit benches |
| `make model` | the Murphi models (outside CI) |

`build/` is where every stage writes; make it a link to a cache folder before the first run.
