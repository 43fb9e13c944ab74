# vhub

vhub is the USB 3.2 virtual hub and multi-device DMA controller of a server BMC. The host
sees one SuperSpeed Plus upstream port with a hub and eight virtual devices behind it. The
block parses the protocol packets that the link layer hands over on a 64-bit stream, maps
them to 256 endpoint contexts, keeps payloads in a 32 KB pool of 16 SRAM macros and moves
them to and from BMC DRAM with descriptor-driven DMA engines on a 128-bit AXI4 manager. It is
implemented flat on ASAP7 at 1.0 GHz, with on-block 2:1 and 4:1 clock dividers for the bus
and link sides.

![Final layout of vhub, coloured by unit](doc/images/layout.png)

The picture is the final layout of run 12 (run 13 has the same placement) without fill and taps (`make picture-final`,
`flow/scripts/picture.py`): the 19 SRAMs in six columns across the middle with the pool's
bank registers in the channels between them, the link-side units along the west edge and the
bus-side units to the east and in the strips above and below. Colours: pool blue, context
pipeline orange, arbiter red, packet engine dark green, RX path light green, TX path olive, hub
and demultiplexer cyan, link port pink, DMA engines purple, AXI manager brown, descriptor
fetcher lilac, message port light brown; grey cells are clock, hold and repair buffers, cloned
clock gates and logic that synthesis left without a unit name.

## Status

The design is **not signed off**, and no release has been made. The last layout, run 13
(flow commit `660f7f0`, RTL commit `b7123c6`), went from the frozen RTL to GDS and through the
whole `signoff run signoff/vhub.toml --record` (recorded in `runs/signoff.csv`): SIGNOFF OPEN
with 25 checks passed and three open under their pending rows. What is left is small: setup
misses by 11.7 ps at 2 endpoints, hold by up to 13.6 ps at a scan input and a few other
endpoints at FF, 5 pins over the slew limit by up to 0.014 ns, and the RTL-to-netlist
comparison leaves register next states unproved. The project's own clock check still fails on
`clk_core` insertion (363.0 ps against 350), on crossing skew into the SRAM clock pins, and in
shift. Each miss stands in `signoff/pending` with its figure and cause. The repair on the
routed database (`make eco`) does not work yet, so these misses wait for the next flow run.

**RTL freeze** was declared at commit `7c3b4bf`, with the outline: die 223.776 x 223.830 um,
`die_area_um2` 50,087.8 (`flow/outline.json`, which the floorplan reads and which the locked
limits hold as a goal). Since then the RTL changed twice, each time for a failing test: the
dividers clear only while `clk_link` is low (commit `87f430d`; the divider check on run 07's
netlist failed 490 of 4,424 cases with a `clk_link` edge and no `clk_bus` edge), and the
message port frees no page for a zero-length packet dropped by an endpoint disable (commit
`b7123c6`; the bench's corners run failed with page 0 freed while it was free).

Every figure in the table comes from run 13, that is flow commit `660f7f0` with RTL commit
`b7123c6`, and the column says which check measured it. The RTL changed once more after run 13:
the four-state reset check (`make xcheck`) failed on `b7123c6`, because the divider clear read
the dividers' own state, which is unknown at power-up in Icarus; from the third edge of the
hold the clear no longer reads it (commit `16af825`). On that RTL the bench, coverage
(98.67% lines, 98.33% branches), mutants (29 of 30, 16 of 20 control), `make xcheck` and the
divider check on its synthesized netlist pass; it has not been laid out, so sign-off's rtl
check on run 13 would compare it with an older clock unit.

| target | limit | measured | run, check |
|---|---|---|---|
| setup slack, func and shift, SS / TT / FF, routed | >= 0 | -11.7 ps at SS (2 endpoints), TT and FF and shift met (miss) | run 13, sign-off |
| hold slack, func, SS / TT / FF, routed | >= 0 | -4.7 / -8.7 / -13.6 ps, 1 / 1 / 13 endpoints (miss) | run 13, sign-off |
| hold slack, shift, SS / TT / FF, routed | >= 0 | -4.8 / -3.0 / -7.5 ps, 1 / 1 / 22 endpoints (miss) | run 13, sign-off |
| clock insertion, clk_core / clk_bus / clk_link, SS, func | <= 350 / 420 / 420 ps | 363.0 (miss) / 414.1 / 394.2 | run 13, `make check-clocks` |
| clock insertion, shift, SS | <= 350 / 420 / 420 ps | 380.0 / 447.9 / 426.9 (miss) | run 13, `make check-clocks` |
| clock skew within a domain, SS / FF | <= 80 ps | 39.5 / 33.0 / 15.7 at SS, 32.2 / 23.7 / 13.7 at FF | run 13, `make check-clocks` |
| skew between launch and capture on crossings | <= 80 ps | 103.8 bus to core at SS in func, into the SRAM clock pins, and 120.6 / 89.2 in shift (miss); every other pair and all of FF within 80 | run 13, `make check-clocks` |
| forwarded clock pins, SS | <= 420 ps | clk_bus_out 388.8, clk_link_out 394.2 in func; 422.6 and 426.9 in shift (miss) | run 13, `make check-clocks` |
| clock-pin slew at TT, port skew | <= 60 ps | 28.2 ps; sign-off clocks check passes | run 13, sign-off |
| slew and capacitance | Liberty's limits | 5 pins over slew at SS, worst 0.3335 ns of 0.32 (miss); TT, FF and capacitance pass | run 13, sign-off |
| static IR drop per rail | <= 3% | VDD 1.15%, VSS 1.28% | run 13, sign-off |
| routing DRC, LVS, DRC deck | clean | 0 router violations; sign-off routing, lvs and drc pass | run 13, sign-off |
| scan shift through all 8 chains; divider phase with every reset combination | pass | pass (4,424 divider cases) | run 13, own checks |
| SLVT share of cells | <= 28% | 10.65% | run 13, `make check-cells` |
| outline | near square, 52% starting utilization | 223.776 x 223.830 um, 50,088 um2 (goal passes); 54.88% final | run 13 |
| cells after synthesis (`DMA_ENGINES = 4`) | about 50,000 | 64,544 | run 13 |
| line and branch coverage | >= 90% | 98.66% lines, 98.33% branches | run 13, sign-off |
| duplex words per 1,000 link cycles | >= 1000 | 1000 | run 13, sign-off, bench `test=workload` |
| DMA beats per 1,000 bus cycles | >= 1000 | 1000 | run 13, sign-off, bench `test=workload` |
| response latency | <= 5 link cycles | 5 | run 13, sign-off, bench `test=latency` |
| mutants caught, all / control | >= 26 of 30, >= 14 of 20 | 28, 16 | run 13, sign-off |
| gate-level simulation, synthesis to final equivalence | pass | pass | run 13, sign-off |
| RTL to final netlist comparison | pass | 3,473 register next states unproved (miss) | run 13, sign-off |

`DMA_ENGINES` is 4, the lowest value allowed and the one nearest 50,000 cells: the units
came out well above the plan's estimates (run 01). The design is one flat level, so there
is no hierarchy for flat timing.

Known weaknesses, found by the models, the benches or by reasoning:

* The clock trees meet their plan within a domain, and their placement estimate now holds on
  global-route and routed parasitics within 6% (run 12). Three tree runs (10, 11, 12) left
  `clk_core` at 346.9 (placement estimate; 452.5 routed, with detoured clock nets) / 388.6
  (placement estimate) / 360.8 ps (routed) of insertion: the core tree is padded to stay 60 ps
  ahead of the bus tree, which sits about 90 ps behind the root on its divider and test mux,
  so the core limit of 350 and the crossing skew of 80 pull against each other. The SRAM clock
  pins run about 40 ps ahead of their registers by plan, which costs the bus-to-SRAM crossings
  their skew. In shift the divided trees start from the shift delay cells, 30 to 35 ps later
  than in func.
* The ECO stage (`make eco`) does not work: with a fresh global route the detailed router
  found 12,248 routed nets broken against the new guides (run 07); starting global route
  incrementally from the database's guides, the detailed router routed every net again and
  stood at 2.8 million violations in its first pass, when it was stopped (run 07's database);
  without global routes the resizer stops (RSZ-0074, run 10's database). It is not in
  `make signoff`.
* Sign-off's RTL-to-netlist comparison leaves 3,473 register next states unproved (run 12):
  250 RTL registers have no partner, mostly bits that synthesis removes as constant or unread
  (`u_context_pipe.pick[4]` to `[13]`, `u_rx_path.word_index[5]` to `[8]`), and the cones that
  read them are not paired. Gate-level simulation and the synthesis-to-final equivalence pass.
* The arbiter's 255-grant fairness bound is proven unbounded by k-induction with helper
  assertions (`tests/formal`); abc pdr does not converge, so the proof rests on one method
  with two solvers. The count restarts on any ready write to the watched context, so a
  pipeline that kept rewriting a context's ready flag could starve it, and nothing checks
  that. The cycle bound (65,408 core cycles) is checked only by the bench.
* Six mutants survive (28 of 30, 16 of 20 control): five have written reasons why no run can
  tell them apart, and one, bit 6 of engine 2's burst length on its hold path, needs a burst
  that the AXI manager takes an odd number of cycles late, which no run makes on purpose.
* A header's disposition can take up to 29 + 4L core cycles (L the longest bus lock), more
  than the 29 cycles that the 8-word payload FIFO absorbs once locks exceed 7 cycles (18
  seen); the eighth word of a long packet would then be lost and the packet answered with an
  ACK retry. No run lines this up on purpose.
* The packet engine answers every request only while the host keeps at most 10 open; a
  response beyond that is dropped (stated in the interface specification).
* The hub drops PING on endpoints 2 to 15, a reduced rule of this design.
* The protocol model checks OUT and IN together only at one engine and one OUT packet
  outstanding (11.0 million states); the OUT-only run covers two packets, and OUT and IN
  transfers never run at once in the model.
* The AXI and message port handshakes close through an AND gate after their register, fed
  by the bus quiesce register in the clock unit.
* After a bus reset the OUT share and IN allotment counts restart at zero, so firmware must
  configure its endpoints again.
* The scan and divider simulations run without delays, so hold in shift and tree skew are
  left to static timing. The scan tests' netlist reader takes only the final netlist's
  one-space format; on Yosys's own output it fails rather than passes.
* The hand-off timing model is func only, reset pins and constant outputs have no arcs, and
  only OpenSTA has read its `generated_clock` groups.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `vhub.sv` is the top |
| `tb/` | the self-checking top-level testbench and its reference model |
| `tests/unit/` | unit benches; `tests/formal/` the arbiter's proof; `tests/xcheck/`, `tests/scan/`, `tests/divider/` the four-state, scan shift and divider phase checks |
| `model/` | Murphi models of the protocol layer and the context pipeline (`make model`) |
| `constraints/` | `vhub.sdc`, one file for the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings, our own Tcl stages and the hand-off rules (`flow/handoff.mk`) |
| `scripts/` | the floorplan and scan check, the clock check, the cell check, the view check and the clock pin tables |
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
| `make signoff` | the flow from a clean checkout to GDS (synthesis, floorplan, grid, scan with lockup latches, placement, the tree stage's own clock trees, hold at FF in func and in shift, at TT and SS, routing, the ECO stages of `make eco`, finish, GDS), then `signoff run signoff/vhub.toml` and `make own-checks`; it fails if any part fails |
| `make own-checks` | what sign-off does not measure, on the final database: `make -C tests/scan` (scan shift through every chain), `make -C tests/divider` (divider phase with `rst_core_n`, `rst_bus_n` and `rst_link_n` alone and together at every core phase), `make check-clocks` (insertion and skew per domain and on crossings, both modes and corners) and `make check-cells` (SLVT share, utilization, outline) |
| `make handoff` | the hand-off views of a finished stage folder (`STAGE_DIR`): GDS, abstract LEF, Liberty models at SS, TT and FF, netlists, SPEF and SDC, into `STAGE_DIR/handoff/` |
| `make check-views` | reads the views back in OpenROAD and holds the model's port timing to the routed database within 0.5 ps; `make check-views-bad` shows it failing on a model with one arc 50 ps off |
| `make clock-pins` | writes the forwarded clock pins' tables into the integration notes from a finished stage folder |
| `make eco` | the six ECO stages on the routed database (SS func, FF func, FF shift, SS shift and SS func again, routed together, then SS func once more on that routing); `make eco-wires` counts the nets whose wires they changed |
| `make pad-sources` | writes sign-off's landing-pad feed points (`signoff/vhub_power.toml`, generated) from the power grid |
| `make xcheck` | four-state reset simulation in Icarus (`tests/xcheck/`): no control output unknown after reset; `+skip_resets` is the bad input it must fail on |
| `make place` | synthesis through placement, each stage rerun only when its inputs' content changed |
| `make bench` | `signoff run signoff/vhub.toml --only lock,design,bench` |
| `make unit` | the unit benches |
| `make model` | the Murphi models (outside CI) |

`build/` is where every stage writes; make it a link to a cache folder before the first run.
