# vhub

vhub is the USB 3.2 virtual hub and multi-device DMA controller of a server BMC. The host
sees one SuperSpeed Plus upstream port with a hub and eight virtual devices behind it. The
block parses the protocol packets that the link layer hands over on a 64-bit stream, maps
them to 256 endpoint contexts, keeps payloads in a 32 KB pool of 16 SRAM macros and moves
them to and from BMC DRAM with descriptor-driven DMA engines on a 128-bit AXI4 manager. It is
implemented flat on ASAP7 at 1.0 GHz, with on-block 2:1 and 4:1 clock dividers for the bus
and link sides.

![Final layout of vhub, coloured by unit](doc/images/layout.png)

The picture is the final layout of run 15 without fill and taps (`make picture-final`,
`flow/scripts/picture.py`): the 19 SRAMs in six columns across the middle with the pool's
bank registers in the channels between them, the link-side units along the west edge and the
bus-side units to the east and in the strips above and below. Colours: pool blue, context
pipeline orange, arbiter red, packet engine dark green, RX path light green, TX path olive, hub
and demultiplexer cyan, link port pink, DMA engines purple, AXI manager brown, descriptor
fetcher lilac, message port light brown; grey cells are clock, hold and repair buffers, cloned
clock gates and logic that synthesis left without a unit name.

## Status

The design is **not signed off**, and no release has been made. The last layout, run 15,
went from the RTL to GDS with the flow of this commit's history (its record in `runs/` names
the commits) and through the whole `signoff run signoff/vhub.toml --record` (recorded in
`runs/signoff.csv`): SIGNOFF OPEN with 26 checks passed and two open under their pending
rows. Hold, slew, capacitance, IR drop, DRC, LVS and the clocks check pass in every mode and
corner. Setup misses by 27.7 ps at one endpoint at SS, and the RTL-to-netlist comparison
leaves 6 register next states and one output unproved. The project's own clock check fails
on the insertion of `clk_core` (371.0 ps against 350) and `clk_bus` (437.4 against 420), on
crossing skew into the SRAM clock pins, and in shift. Each miss stands in `signoff/pending`
with its figure and cause.

The flow of this commit differs from run 15's in one point: the ECO stages after the first read
the nets that earlier stages left without wires with the placement estimate. Its run 16, from
run 15's routed database, went through sign-off's slack, electrical and clocks checks only
(`--only`): setup -19.8 ps at the same endpoint, and hold, slew and the clocks check pass. Its whole sign-off,
own checks and hand-off views were not run, so run 15 stays the recorded one.

Since run 13 the flow gained a working repair on the routed database (`make eco`, five
stages and one detailed route that keeps the wires of every other net), scan ports timed
against their chain's tree clock, and a synthesis that keeps the RTL's registers, so that
sign-off's RTL comparison pairs them (2,926 next states unproved in run 14, 6 in run 15).

**RTL freeze** was declared at commit `7c3b4bf`, with the outline: die 223.776 x 223.830 um,
`die_area_um2` 50,087.8 (`flow/outline.json`, which the floorplan reads and which the locked
limits hold as a goal). Since then the RTL changed three times, each time for a failing test:
the dividers clear only while `clk_link` is low (commit `87f430d`; the divider check on run
07's netlist failed 490 of 4,424 cases with a `clk_link` edge and no `clk_bus` edge), the
message port frees no page for a zero-length packet dropped by an endpoint disable (commit
`b7123c6`; the bench's corners run failed with page 0 freed while it was free), and from the
third edge of the hold the divider clear no longer reads the dividers' own state, which is
unknown at power-up (commit `16af825`; the four-state reset check failed). Runs 14 and 15
are laid out from that RTL.

Every figure in the table comes from run 15 (RTL `16af825`), and the column says which check
measured it.

| target | limit | measured | run, check |
|---|---|---|---|
| setup slack, func and shift, SS / TT / FF, routed | >= 0 | -27.7 ps at SS in func (1 endpoint) (miss); TT, FF and shift met | run 15, sign-off |
| hold slack, func and shift, SS / TT / FF, routed | >= 0 | +23.2 / +11.1 / +4.4 ps in both modes | run 15, sign-off |
| clock insertion, clk_core / clk_bus / clk_link, SS, func | <= 350 / 420 / 420 ps | 371.0 (miss) / 437.4 (miss) / 393.9 | run 15, `make check-clocks` |
| clock insertion, shift, SS | <= 350 / 420 / 420 ps | 388.2 / 484.0 / 425.9 (miss) | run 15, `make check-clocks` |
| clock skew within a domain, SS / FF | <= 80 ps | 36.6 / 28.4 / 18.1 at SS, 31.3 / 21.9 / 10.7 at FF | run 15, `make check-clocks` |
| skew between launch and capture on crossings | <= 80 ps | 122.2 bus to core and 93.8 core to bus at SS in func, 151.7 / 123.2 at SS and 90.4 at FF in shift (miss); clk_link pairs and func at FF core to bus within 80 | run 15, `make check-clocks` |
| forwarded clock pins, SS | <= 420 ps | clk_bus_out 403.8, clk_link_out 385.2 in func; 450.4 and 417.2 in shift (miss) | run 15, `make check-clocks` |
| clock-pin slew at TT, port skew | <= 60 ps | 28.2 ps; sign-off clocks check passes | run 15, sign-off |
| slew and capacitance | Liberty's limits | pass at every corner | run 15, sign-off |
| static IR drop per rail | <= 3% | VDD 1.15%, VSS 1.21% | run 15, sign-off |
| routing DRC, LVS, DRC deck | clean | 0 router violations; sign-off routing, lvs and drc pass | run 15, sign-off |
| scan shift through all 8 chains; divider phase with every reset combination | pass | pass (4,424 divider cases) | run 15, own checks |
| SLVT share of cells | <= 28% | 9.71% | run 15, `make check-cells` |
| outline | near square, 52% starting utilization | 223.776 x 223.830 um, 50,088 um2 (goal passes); 55.07% final | run 15 |
| cells after synthesis (`DMA_ENGINES = 4`) | about 50,000 | 64,929 (75,575 placed) | run 15, sign-off |
| line and branch coverage | >= 90% | 98.67% lines, 98.33% branches | run 15, sign-off |
| duplex words per 1,000 link cycles | >= 1000 | 1000 | run 15, sign-off, bench `test=workload` |
| DMA beats per 1,000 bus cycles | >= 1000 | 1000 | run 15, sign-off, bench `test=workload` |
| response latency | <= 5 link cycles | 5 | run 15, sign-off, bench `test=latency` |
| mutants caught, all / control | >= 26 of 30, >= 14 of 20 | 29, 16 | run 15, sign-off |
| gate-level simulation, synthesis to final equivalence | pass | pass | run 15, sign-off |
| RTL to final netlist comparison | pass | 6 register next states and 1 output unproved (miss) | run 15, sign-off |
| power at TT, workload | none | 117.9 mW | run 15, sign-off |

`DMA_ENGINES` is 4, the lowest value allowed and the one nearest 50,000 cells: the units
came out well above the plan's estimates (run 01). The design is one flat level, so there
is no hierarchy for flat timing.

Known weaknesses, found by the models, the benches or by reasoning:

* The clock trees meet their plan within a domain, and their placement estimate holds on
  global-route and routed parasitics within 6% (run 12). Three tree runs (10, 11, 12) left
  `clk_core` at 346.9 (placement estimate; 452.5 routed, with detoured clock nets) / 388.6
  (placement estimate) / 360.8 ps (routed) of insertion: the core tree is padded to stay 60 ps
  ahead of the bus tree, which sits about 90 ps behind the root on its divider and test mux,
  so the core limit of 350 and the crossing skew of 80 pull against each other. The SRAM clock
  pins run about 40 ps ahead of their registers by plan, which costs the bus-to-SRAM crossings
  their skew. In shift the divided trees start from the shift delay cells, 30 to 35 ps later
  than in func. Run 14 read 355.4 ps on `clk_core` and run 15 371.0 ps: run 15's trees came
  out about 30 ps slower in every domain at the tree stage, and why was not examined.
* The ECO's stages before its detailed route misjudge setup on the nets that they leave
  without wires. Read as no wire (run 15), a path whose driver's net had grown six hold buffers
  in the FF and shift stages read -6.0 ps before that route and -27.7 ps after it; read with
  the placement estimate (run 16), +18.8 and -19.8 ps. A further SS stage on the routed
  database stopped in the resizer (RSZ-0074, global routes that reach 1 of a net's 12 pins)
  and was taken out again. The ECO's detailed route runs pin access and its first passes over
  the whole die, about 20 minutes for any change.
* The tree stage's shift hold repair reads the kit's clock gates, which pass no edge in
  OpenSTA while SE is held at 1, so it leaves the gated registers untimed in shift; the ECO
  stages read them without that condition and repaired 1,260 buffers' worth at FF in run 15.
* Sign-off's RTL-to-netlist comparison leaves 6 register next states and `msg_out_data[7]`
  unproved (run 15). They read 15 RTL register bits that have a constant input, an enable and
  no reset; synthesis ties those to the constant, because their power-up value is undefined,
  so they have no partner. 45 netlist registers (`bus_resp_descriptor[51]` and on) have no
  partner either, and were not examined. Gate-level simulation and the synthesis-to-final
  equivalence pass.
* The arbiter's 255-grant fairness bound is proven unbounded by k-induction with helper
  assertions (`tests/formal`); abc pdr does not converge, so the proof rests on one method
  with two solvers. The count restarts on any ready write to the watched context, so a
  pipeline that kept rewriting a context's ready flag could starve it, and nothing checks
  that. The cycle bound (65,408 core cycles) is checked only by the bench.
* Five mutants survive (29 of 30, 16 of 20 control), each with a written reason why no run
  can tell it apart or what a run would need (`doc/testbench.rst`).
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
| `make eco` | the five ECO stages on the routed database (SS func, FF func, FF shift, SS shift, SS func again), one detailed route for all; `make eco-wires` counts the nets whose wires they changed |
| `make pad-sources` | writes sign-off's landing-pad feed points (`signoff/vhub_power.toml`, generated) from the power grid |
| `make xcheck` | four-state reset simulation in Icarus (`tests/xcheck/`): no control output unknown after reset; `+skip_resets` is the bad input it must fail on |
| `make place` | synthesis through placement, each stage rerun only when its inputs' content changed |
| `make bench` | `signoff run signoff/vhub.toml --only lock,design,bench` |
| `make unit` | the unit benches |
| `make model` | the Murphi models (outside CI) |

`build/` is where every stage writes; make it a link to a cache folder before the first run.
