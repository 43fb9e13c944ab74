# vhub

vhub is the USB 3.2 virtual hub and multi-device DMA controller of a server BMC. The host
sees one SuperSpeed Plus upstream port with a hub and eight virtual devices behind it. The
block parses the protocol packets that the link layer hands over on a 64-bit stream, maps
them to 256 endpoint contexts, keeps payloads in a 32 KB pool of 16 SRAM macros and moves
them to and from BMC DRAM with descriptor-driven DMA engines on a 128-bit AXI4 manager. It is
implemented flat on ASAP7 at 1.0 GHz, with on-block 2:1 and 4:1 clock dividers for the bus
and link sides.

![Final layout of vhub, coloured by unit](doc/images/layout.png)

The picture is the final layout of run 20 without fill and taps (`make picture-final`,
`flow/scripts/picture.py`): the 19 SRAMs in six columns across the middle, the pool's
registers in the channels between them and in a block at the north-east corner, the context
pipeline and the arbiter in the north-west, the link-side units along the west and
south-west edges and the bus-side units to the east and along the south edge. Colours: pool
blue, context pipeline orange, arbiter red, packet engine dark green, RX path light green, TX
path olive, hub and demultiplexer cyan, link port pink, DMA engines purple, AXI manager
brown, descriptor fetcher lilac, message port light brown; grey cells are clock, hold and
repair buffers, cloned clock gates and logic that synthesis left without a unit name.

## Status

**Release 1.1** is commit `370463a`: release 1.0 with one functional ECO, the receive hold.
`signoff run signoff/vhub_eco.toml --release` on run 22's build passed every release bar
(SIGNOFF PASS, 30 checks, record 18 of 18; run 22 record), and `make ci` passed on the same
files. After the release, commit `8fcb935` changed one comment in the ECO's patch, following a
review of the change that found no fault (design review, row E1). The bench's review run showed that 1.0 loses a payload word: with port P busy
and bus requesters holding context locks, a header's disposition came 31 core cycles after the
header, the RX path's 8-word payload FIFO refused the packet's eighth word and the RX path's
own assertion stopped the run (testbench document, Mutants and review run; units document,
Receive path). Release 1.1 holds `link_rx_ready` at 0 while the payload FIFO holds six words
or the packet engine's header FIFO is full. The RTL change is `eco/rx_hold.patch`, which make
applies to a copy in `build/eco/rtl/`, and the layout change is a scripted stage on 1.0's final
database (`flow/scripts/eco_function.tcl`): three cells synthesized from
`eco/rx_hold_logic.v`, legalized with every other cell locked, and 20 nets routed again. Its
sign-off configuration is `signoff/vhub_eco.toml`, with 1.0's limits, a `[frozen]` table that
starts at 1.0's final database and keeps its pins, pin order, outline, clock tree and
placement, and its own targets (at most 10 cells added, none moved). `make signoff-eco`
builds 1.0 and the ECO from a clean checkout and runs sign-off and the own checks on the
result. Run 23 ran it from a clean checkout as far as the ECO's GDS and was stopped there, with
every database through the ECO's `final.odb` byte for byte run 22's; its own sign-off did not
run. On run 21's database (run 22) the ECO's sign-off gave **SIGNOFF PASS** (29 checks,
recorded in `runs/signoff.csv`) and every own check passed: scan shift through all eight
chains, the divider check, `make check-clocks` (0 of 66 items fail) and `make check-cells`. The table gives both releases.

**Release 1.0** is commit `87a43a9`. Run 21, a `make signoff THREADS=8
SIGNOFF_FLAGS=--record` from a clean checkout of commit `ad5c185`, whose flow files the
release keeps, gave SIGNOFF PASS and passed every check of the project's own, and on its build
`signoff run signoff/vhub.toml --release` passed every release bar (29 checks, run 21 record).
The review run was extended after that release, and 1.0's RTL fails it: its bench, gate-level,
coverage and mutant items now stand in `signoff/pending` under `vhub:`, each naming release
1.1 as the fix. `make signoff` still rebuilds the 1.0 database, from which the ECO starts.

Run 20 ran from a clean checkout of commit `084be4b` as far as routing and stopped in the FF
ECO stage on the resizer's hold buffer cap. Commit `1c9594c` raised the cap, and the same
`make signoff` went on in the same build folder, rerunning every stage from the first ECO
stage on top of the routed database, whose inputs that commit does not change (run 20
record). Against run 19, its clock trees route their inner nets on M6 and M7, where the router
had been free to take M4 and M5, and the three SRAMs that the bus tree writes take their clock
level with their registers. `clk_core` came down from 351.8 to 342.3 ps of insertion and the
worst crossing skew from 133.6 to 76.7 ps.

**RTL freeze** was declared at commit `7c3b4bf`, with the outline: die 223.776 x 223.830 um,
`die_area_um2` 50,087.8 (`flow/outline.json`, which the floorplan reads and which the locked
limits hold as a goal). Since then the RTL changed three times, each time for a failing test:
the dividers clear only while `clk_link` is low (commit `87f430d`; the divider check on run
07's netlist failed 490 of 4,424 cases with a `clk_link` edge and no `clk_bus` edge), the
message port frees no page for a zero-length packet dropped by an endpoint disable (commit
`b7123c6`; the bench's corners run failed with page 0 freed while it was free), and from the
third edge of the hold the divider clear no longer reads the dividers' own state, which is
unknown at power-up (commit `16af825`; the four-state reset check failed). Runs 14 to 19
are laid out from that RTL.

Run 21's databases are byte for byte run 20's (its SPEF and GDS differ only in date stamps),
so 1.0's figures are run 20's (RTL `16af825`; flow of commit `084be4b` through routing and of
`1c9594c` from the ECO stages on, whose flow files this commit keeps unchanged). Release 1.1's
figures come from run 22, the ECO on run 21's final database. Where the two agree, the 1.1
column says so; the last column says which check measured them.

| target | limit | 1.0 (run 20) | 1.1 (run 22) | check |
|---|---|---|---|---|
| setup slack, func and shift, SS / TT / FF, routed | >= 0 | +6.0 / +242.4 / +346.1 ps in func; shift +423.3 / +447.2 / +460.6 ps | the same; the ECO's path into `link_rx_ready` keeps 256.8 ps at SS | sign-off |
| hold slack, func / shift, SS / TT / FF, routed | >= 0 | +29.8 / +16.7 / +5.0 ps in func, +29.8 / +16.7 / +3.5 ps in shift | the same | sign-off |
| clock insertion, clk_core / clk_bus / clk_link, SS, func | <= 350 / 420 / 420 ps | 342.3 / 387.6 / 325.1 | the same | `make check-clocks` |
| clock insertion, shift, SS | <= 350 / 420 / 420 ps | 340.7 / 384.5 / 301.2 | the same | `make check-clocks` |
| clock skew within a domain, SS / FF | <= 80 ps | 37.1 / 31.3 / 14.2 at SS, 29.3 / 22.7 / 9.0 at FF | the same | `make check-clocks` |
| skew between launch and capture on crossings, SS / FF | <= 80 ps | bus to core 73.2 / 53.3, core to bus 76.7 / 56.9, link pairs at most 51.9 (shift) | the same, but core to link at FF in func 14.7 (was 12.9) with the 6 new pairs into `link_rx_ready` | `make check-clocks` |
| forwarded clock pins, SS | <= 420 ps | clk_bus_out 363.9, clk_link_out 318.7 in func (rising edge, midway between early and late); with the 5% late derate the falling edge of clk_bus_out reads 420.1 in the clock pin table | the same in `make check-clocks` | `make check-clocks`, `make clock-pins` (1.0) |
| clock-pin slew at TT, port skew | <= 60 ps | 28.4 ps; sign-off clocks check passes | the same | sign-off |
| slew and capacitance | Liberty's and the SDC's limits | pass at every corner | pass, the same worst pins | sign-off |
| static IR drop per rail | <= 3% | VDD 1.15%, VSS 1.19% | the same | sign-off |
| routing DRC, LVS, DRC deck | clean | 0 router violations; sign-off routing, lvs and drc pass | 0 router violations in the ECO's route; routing, lvs and drc pass | sign-off |
| unchanged from 1.0 (`[frozen]`) | pins, pin order, outline, clock tree, placement | not applicable | 0 changes; 3 cells added, 0 moved or removed, 20 nets routed again | sign-off frozen and goals |
| RTL to netlist, synthesis to final | pass | pass | pass against the patched RTL and its synthesis (13,805 of 13,805 registers' next states against the synthesis) | sign-off rtl and equiv |
| scan shift through all 8 chains; divider phase with every reset combination | pass | pass (4,424 divider cases) | pass (0 of 4,424 divider cases fail) | own checks |
| SLVT share of cells | <= 28% | 9.55% | 9.55% | `make check-cells` |
| outline | near square, 52% starting utilization | 223.776 x 223.830 um, 50,088 um2 (goal passes); 55.74% final | the same outline | `make check-cells` |
| cells after synthesis (`DMA_ENGINES = 4`) | about 50,000 | 65,532 (78,006 placed) | 65,643 in the patched RTL's synthesis; 78,009 placed | sign-off |
| line and branch coverage | >= 90% | 98.67% lines, 98.33% branches | 98.79% lines, 98.41% branches | sign-off |
| duplex words per 1,000 link cycles | >= 1000 | 1000 | 1000 | sign-off, bench `test=workload` |
| DMA beats per 1,000 bus cycles | >= 1000 | 1000 | 1000 | sign-off, bench `test=workload` |
| response latency | <= 5 link cycles | 5 | 5 | sign-off, bench `test=latency` |
| mutants caught, all / control | >= 26 of 30, >= 14 of 20 | 29, 16 (before the review run's extension; the extended bench fails on 1.0's RTL) | 28, 16 in run 22; 29, 16 with the quiet link reset of the reset_link run | sign-off |
| gate-level simulation | pass | pass in run 20; the extended review run fails on 1.0's netlists (pending) | pass (24 of 24) | sign-off |
| power at TT, workload | none | 118.2 mW | 118.2 mW | sign-off |

`DMA_ENGINES` is 4, the lowest value allowed and the one nearest 50,000 cells: the units
came out well above the plan's estimates (run 01). The design is one flat level, so there
is no hierarchy for flat timing.

Known weaknesses, found by the models, the benches or by reasoning:

* The crossings keep only 3.3 to 8.2 ps of their 80 ps at SS (run 20), and the routed trees
  differ from their estimate by more than the trees differ from each other: `clk_link` came
  out 33 ps early on every register, `clk_core` 12 ps early on average and `clk_bus` 7.5 ps
  late (run 20 record). The routes agree with the estimate; its wire capacitance does not: the
  estimate's 0.176 fF per um is high for the quiet link and core trunks (0.10 to 0.13
  extracted) and low for the bus tree's nets among dense logic (0.18 to 0.20 with coupling),
  and the link divider's inverter drives a phase logic gate 170 um away without a buffer,
  which the estimate loads at the driver (14 ps of the link offset). At FF the core's lead
  over the bus tree grew from 21.8 ps to 37.4 ps, and the FF ECO stage repaired 4,425 hold
  misses after routing with 1,186 buffers.
* The ECO stages' reports count more cells added or changed (3,863 at FF in func in run 20)
  than the resizer's own count of inserted hold buffers (1,186); the difference was not
  looked into. With a cap of 2% of the cells, the FF stage of run 20 stopped (RSZ-0060); the
  cap is now 5%.
* The ECO's detailed route stops on scan pins (SE and SI of SDFH flops) that have no access
  point, one to three times a run, each stop costing 2 to 14 minutes before the stage takes
  the nets out and routes again (runs 17, 19 and 20). Why those pins lose their access was
  not examined.
* The Vt swap stage repairs setup only. Hold that the ECO's last route moves is not repaired
  after it, and a net's slew is not either. Its hold check has been seen failing only on a
  forced swap (`tests/swap_guard`, on run 19's database, not part of CI). Its own hold views
  judge only the cells it swaps: on run 19's ECO database they read -1.31 ps as the worst
  hold at FF in shift, where sign-off read +2.9 ps on the final database, and the two readings
  were not reconciled.
* One fanout-tree buffer of the placement stage (`_060778__tree0_7`) drives nothing in runs 19
  and 20.
* The arbiter's 255-grant count is proven by k-induction with helper assertions, also
  through ready writes that leave the context eligible (`tests/formal`); abc pdr does not
  close the count, so that proof rests on one method with two solvers. The time that dropped
  grants cost is proven per write (task voids), but the number of such writes in one wait,
  and so the cycle bound `S_W` (88,052 core cycles with four engines), rests on a written
  count under three limits on host and firmware traffic (specification, Arbiter bound). The
  bench holds every descriptor to `S_W` at the ports; in its phase that lines ready writes up
  with grant loads, no wait lost more than one grant in a row.
* Five mutants survive on 1.1's RTL (29 of 30, 16 of 20 control), each with a written reason
  why no run can tell it apart or what a run would need (testbench document). A sixth, in the
  RX path's count of headers that owe a disposition, survived the first check of 1.1 and is
  now caught by the reset_link run's quiet link reset.
* A header's disposition waits for every port P operation ahead of it (up to 11), and each
  can wait for a bus lock of up to 22 core cycles (units document, Receive path). Release 1.0
  then loses the eighth payload word of a long packet: at 67.2 us in the review run a 600-byte
  packet gets its disposition 31 core cycles after its header, the FIFO refuses its eighth
  word, the RX path's assertion stops the run, and past the assertion the packet is answered
  with ACK with retry, which the interface specification does not allow. Release 1.1 holds
  `link_rx_ready` instead, for at most about 88 link cycles by that bound; the longest hold
  seen is 2 link cycles (review run).
* The review run's late-disposition case reaches that point through a fixed host order chosen
  for the present timing, and the pool run's engine waits and the arbiter run's dropped grants
  are lined up the same way. A timing change in the RTL can leave them passing without doing
  what they are for, which only the probes of `make -C tb disposition` show.
* The hold term of `link_rx_ready` comes from core counters that change in any core cycle,
  the one exception to the rule that a core register driving a divided domain loads two core
  cycles before its edge. It is timed at one core period like every crossing (256.8 ps of
  slack at SS in run 22).
* The packet engine answers every request only while the host keeps at most 10 open; a
  response beyond that is dropped (stated in the interface specification).
* The hub drops PING on endpoints 2 to 15, a reduced rule of this design.
* The protocol model checks OUT and IN together only at one engine and one OUT packet
  outstanding (11.0 million states); the OUT-only run covers two packets, and OUT and IN
  transfers never run at once in the model.
* The AXI and message port handshakes close through an AND gate after their register, fed
  by the bus quiesce register in the clock unit.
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
| `tests/unit/` | unit benches; `tests/formal/` the arbiter's proof; `tests/xcheck/`, `tests/scan/`, `tests/divider/` the four-state, scan shift and divider phase checks; `tests/swap_guard/` the Vt swap stage's hold check on a forced swap |
| `model/` | Murphi models of the protocol layer and the context pipeline (`make model`) |
| `constraints/` | `vhub.sdc`, one file for the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings, our own Tcl stages and the hand-off rules (`flow/handoff.mk`) |
| `scripts/` | the floorplan and scan check, the clock check, the cell check, the view check and the clock pin tables |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, units, design review, testbench, protocol model |
| `eco/` | release 1.1's functional ECO: the RTL patch, the hold logic for the database, its synthesis settings, make rules and design file |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools and commands

The project needs the `signoff` command installed on the machine: it is the project's
sign-off, and only its SIGNOFF PASS counts as signed off. It also uses OpenROAD-flow-scripts
(`FLOW_HOME`, default `/opt/orfs/flow`), OpenROAD, Yosys with read_slang, Verilator, Icarus
Verilog, KLayout's Python module and rumur (Debian package `rumur`, for `make model` only).

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, mutants and coverage checks and the four-state reset check on release 1.1's RTL (`signoff/vhub_eco.toml`), beside the flow through placement with its tool checks, `signoff run --early` on the placed database and the floorplan and scan check |
| `make signoff` | the flow from a clean checkout to GDS (synthesis, floorplan, grid, scan with lockup latches, placement, the tree stage's own clock trees, hold at FF in func and in shift, at TT and SS, routing, the ECO stages and Vt swaps of `make eco`, finish, GDS), then `signoff run signoff/vhub.toml` and `make own-checks`; it fails if any part fails. This is release 1.0, whose bench items are pending |
| `make signoff-eco` | release 1.1: the 1.0 database as `make signoff` builds it, the RTL patch on a copy (`make eco-rtl`), the patched RTL's synthesis (`make eco-synth`), the ECO stage on 1.0's final database (`make eco-layout`), finish and GDS into `build/eco/`, then `signoff run signoff/vhub_eco.toml` and `make own-checks-eco` |
| `make own-checks` | what sign-off does not measure, on the final database: `make -C tests/scan` (scan shift through every chain), `make -C tests/divider` (divider phase with `rst_core_n`, `rst_bus_n` and `rst_link_n` alone and together at every core phase), `make check-clocks` (insertion and skew per domain and on crossings, both modes and corners) and `make check-cells` (SLVT share, utilization, outline) |
| `make handoff` | the hand-off views of a finished stage folder (`STAGE_DIR`): GDS, abstract LEF, Liberty models at SS, TT and FF, netlists, SPEF and SDC, into `STAGE_DIR/handoff/` |
| `make check-views` | reads the views back in OpenROAD and holds the model's port timing to the routed database within 0.5 ps; `make check-views-bad` shows it failing on a model with one arc 50 ps off |
| `make clock-pins` | writes the forwarded clock pins' tables into the integration notes from a finished stage folder |
| `make eco` | the five ECO stages on the routed database (SS func, FF func, FF shift, SS shift, SS func again), one detailed route for all, then setup by Vt swaps alone; `make eco-wires` counts the nets whose wires they changed |
| `make -C tests/swap_guard ODB=...` | runs the Vt swap stage on a routed database with one cell on the worst hold path forced faster, and passes only if the stage's hold check stops it |
| `make pad-sources` | writes sign-off's landing-pad feed points (`signoff/vhub_power.toml`, generated) from the power grid |
| `make xcheck` | four-state reset simulation in Icarus (`tests/xcheck/`): no control output unknown after reset; `+skip_resets` is the bad input it must fail on |
| `make xcheck-netlist` | the same check on the synthesized netlist (`build/vhub/1_synth.v`, or `NETLIST=...`), with the kit's cells modelled from their Liberty functions at run time, where an unknown register is not hidden by X-optimistic RTL branches; release 1.1's netlist fails it |
| `make -C tb reset-starts SEEDS=N` | the random-start run (`+test=reset_all`) from the power-up state of seeds 1 to N; fails if any seed fails |
| `make place` | synthesis through placement, each stage rerun only when its inputs' content changed |
| `make bench` | `signoff run signoff/vhub.toml --only lock,design,bench` |
| `make unit` | the unit benches |
| `make model` | the Murphi models (outside CI) |

`build/` is where every stage writes; make it a link to a cache folder before the first run.
