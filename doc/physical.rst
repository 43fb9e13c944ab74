Physical design
===============

``vhub`` is implemented flat on ASAP7 with the kit's 7.5-track cells in three Vt flavors and
19 fakeram macros. Every stage is a Tcl script of our own under ``flow/scripts`` that finds
its objects by query and saves a database; only synthesis runs inside OpenROAD-flow-scripts.
``flow/flow.mk`` reruns a stage when the content of one of its inputs changes.

Synthesis
---------

Synthesis is flat, in Yosys with our own script (``flow/scripts/synth.tcl``), and keeps every
register of the RTL under its RTL name, so that sign-off's RTL comparison pairs them by name.
It runs the generic steps of ``synth`` without FSM recoding, with every flip-flop marked keep
(``opt_merge`` would otherwise fold registers that load the same value) and register arrays
mapped entry by entry under their RTL index. Every ``opt`` runs with ``-keepdc``. Without it,
a register with a constant input, an enable and no reset is tied to the constant, because its
value before the first load is undefined; the RTL keeps that value open, and run 15's
comparison found 6 next states and one output that read such bits unproved. Keeping them costs
314 flip-flops (run 17). Clock gates are inferred on enabled banks of at least
``VHUB_GATE_MIN_WIDTH`` bits, and flops are renamed after the signal that they drive before
they are mapped. A ``clk_core`` bank whose enable comes from a ``clk_bus`` register, and a
``clk_link`` bank whose enable comes from another tree, get no gate. Their enable stays a
multiplexer at D, so it is timed and skewed as a register crossing (see Clock trees). Their
registers are listed bit by bit in ``build/vhub/reports/1_synth_ungated.txt``.

Floorplan
---------

The die is sized from the synthesized netlist at 52% utilization, with flops counted at the
area of their scan twins, and has been frozen since RTL freeze at 223.776 x 223.830 um
(50,088 um2, ``flow/outline.json``). The floorplan stage now takes that outline and stops if
a netlist would need more than 56% of it.

The floorplan stage first removes the buffers that ABC puts on wide-fanout nets (6,441 in
run 31), keeping the two clock delay cells. ABC places them without knowing where the loads
will sit, and ``repair_design`` buffers those nets again at placement on the placed wire
lengths. The placed netlist is then as large as with ABC's buffers (26,773 against 26,790 um2
of cells and macros in runs 31 and 30), so the floorplan's utilization is the netlist before
any buffering, and the final utilization is unchanged.

The 19 SRAMs stand in six columns across the middle of the die, with their pins (all on the
west edge of the fakeram, on M4) facing the logic that uses them:

.. list-table::
   :header-rows: 1

   * - column
     - macros
     - faces
   * - context
     - context SRAM, descriptor slot 0 above it
     - east
   * - slot 1
     - descriptor slot 1
     - west
   * - pool 0 and 1
     - low and high halves of banks 0 to 3, across a 16 um channel
     - east and west
   * - pool 2 and 3
     - banks 4 to 7 likewise
     - east and west

A 25 um band on the west edge holds the link port and the receive and transmit paths, and
the bus-side units (DMA engines, AXI manager, descriptor fetcher, message port) sit in the
38 um east band and in the strips above and below the macro block. The pool's bank registers
sit in the two pool channels and the 10 um read gap between them. Link pins are on the west
edge, AXI and message pins on the east edge, clocks, resets and test pins on the north edge.
The forwarded clock pins sit 6 um in from the two north corners.

Each macro is moved up by less than one M4 pitch so that its pin centers lie on the M4
track grid. Without that, the router found no access to some pins of the pool columns and
stopped (runs 04 and 05).

Power grid
----------

The grid runs from the M1 and M2 rails of every row up to an M8 and M9 mesh that takes the
chip's landing pads. All supply current enters at those pads (the pattern is in the
integration notes), so sign-off's IR check feeds the grid at the pads' points only and the
limit of 3% per rail (21 mV at 0.7 V) covers everything from the pad down to the cell pin.

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - pitch per rail (um)
     - use
   * - M1, M2
     - 0.018
     - 0.54
     - rails, joined to M5 by a via stack wherever an M5 strap crosses them
   * - M5
     - 0.12
     - 5.4
     - straps, over the macros too, dropping onto their M4 supply pins
   * - M6
     - 0.288
     - 5.4
     - straps
   * - M7
     - 0.544
     - 21.6
     - straps
   * - M8
     - 1.6
     - 12.5
     - straps on a layer that carries no signals
   * - M9
     - 1.6
     - 25
     - straps with the block's supply pins and the pads

The V6 and V8 arrays use a wider cut pitch (0.078 and 0.114 um), since the default arrays
break the deck's cut spacing. The macro grid's halo is 1.08 um, the same as the floorplan's
keep-out around the SRAMs.

Current by region
~~~~~~~~~~~~~~~~~

At the sign-off workload of run 07 the block draws 115.7 mW, or 165 mA per rail at 0.7 V.
Each SRAM counts its Liberty power (2.8 mW) plus the specification's 2.0 or 3.5 mW, as
sign-off's power check adds them, so the SRAMs draw five sixths of the current:

.. list-table::
   :header-rows: 1

   * - region
     - area (um2)
     - power (mW)
     - current (mA per 1000 um2)
   * - 19 SRAMs
     - 15,449
     - 96.3
     - 8.9
   * - logic in the channels of the SRAM block
     - 10,900
     - 10.7, of which 7.1 clock
     - 1.4
   * - logic in the strips around the block
     - 23,735
     - 8.6
     - 0.52
   * - hottest 10.8 um square of logic
     - 117
     - 0.23, about half clock
     - 2.8

The clock network (2,348 buffers and clock gates) takes 11.8 mW. A tree with twice the
buffers is expected, so the grid is sized for run 07's power with the clock cells' power
doubled (127.5 mW, 182 mA per rail).

Drop budget
~~~~~~~~~~~

We aim at 2.5% (17.5 mV) at that power, which keeps 0.5% of the limit for a new placement,
and share it out by layer as below. The rail term follows from the rail formula in the next
section, and the strap terms from each strap's share of the rail current over its span.

.. list-table::
   :header-rows: 1

   * - part
     - budget (mV)
   * - M1 and M2 rails
     - 4.0
   * - via stacks from M2 to M5
     - 3.0
   * - M5 and M6 straps with V5
     - 3.5
   * - M7 straps with V6 and V7
     - 2.5
   * - M8 and M9 with V8
     - 2.5
   * - total
     - 15.5

Run 07's worst point lies at (80.3, 26.5) um, one row below pool bank 0 and beside a
core clock leaf buffer, and the worst point of this grid lies in the pool's read gap at
(125.9, 107.5) um. The pads themselves are taken as ideal.

Rows next to the SRAMs
~~~~~~~~~~~~~~~~~~~~~~

The core grid drops no rail vias inside the macro grid's halo. With a halo of 2.0 um against
a keep-out of 1.08 um, the three or four rows nearest each SRAM edge lost their vias, and
below the SRAM block a rail then ran 43 um between two via stacks. A rail of M1 and M2 has
27.9 ohm per um, so a rail that carries j amperes per um between stacks s apart drops
j r s\ :sup:`2` / 8 in the middle. For logic at 1.4 mA per 1000 um2, which is 0.76 uA per um
of VSS rail, that is 0.08 mV at s = 5.4 um but 4.9 mV at s = 43 um. The VSS rail below pool
bank 0 carried 2.0 uA per um, mostly for clock leaf buffers, which gives up to 13 mV in the
middle of the span. That is where run 07 failed. With the halo equal
to the keep-out, every placed row has a via stack at each M5 strap.

The M8 straps repeat every 12.5 um per rail instead of 25 um. This halves the M7 span between
M8 straps and the current of each M8 strap, which were the next largest parts, and it costs
no routing because M8 carries no signals. The M9 straps and the pads stay as they were.

Results
~~~~~~~

The figures below are estimates, not sign-off. Each comes from OpenROAD's
``analyze_power_grid`` on run 07's routed database with the supply wiring stripped and the
grid built again by the grid stage's commands, with sign-off's resistances, the per-instance
power of sign-off's run 07 workload and the run 07 pad feed points. Rebuilt with the run 07
settings, the grid gives exactly the sign-off figures of run 07 (VDD 2.68%, VSS 3.23%).

.. list-table::
   :header-rows: 1

   * - grid
     - VDD (%)
     - VSS (%)
     - VDD, clock doubled (%)
     - VSS, clock doubled (%)
   * - run 07 (halo 2.0 um, M8 at 25 um)
     - 2.68
     - 3.23
     - 4.57
     - 5.04
   * - M8 at 12.5 um only
     - 2.17
     - 2.46
     - 3.98
     - 4.19
   * - halo 1.08 um only
     - 1.71
     - 1.98
     - 2.20
     - 2.36
   * - halo 1.08 um and M8 at 12.5 um (this grid)
     - 1.15
     - 1.19
     - 1.55
     - 1.50

A halo of 1.08 um on the top and bottom edges only, with 2.0 um kept on the pin edges, gave
3.59% on VDD and 2.60% on VSS with the clock doubled, so the halo is reduced on all four
sides. The smaller halo adds 1,258 via stacks to the 21,375 of run 07, and about 600 of them
stand in the 12 um channel between the context column and descriptor slot 1, 1.1 to 2 um
from the SRAMs' pin edges. Pin access there has to be confirmed by the next detailed route,
and the new M8 straps by the DRC deck, since neither was run with this grid.

Scan
----

Every flop but the two stages of each reset synchronizer becomes its SDFH twin before
placement. After global placement the stitch script shares the flops out among eight chains
by clock tree in proportion to their flops (four on the core tree, three on the bus tree and
one on the link tree), orders each chain by location in 10 um bands, and keeps the clock
unit's registers off the chain ends. Every clock gate's test enable is tied to ``scan_en``.

Clock trees
-----------

The tree stage first gives every load of a constant its own tie cell, since synthesis leaves
one tie cell for each value and its net crossed the die with 1.6 ns of slew (run 07). It then
builds the three trees itself. The tree builder of OpenROAD put the cloned clock gates on a
tree of their own with branch nets of 40 to 60 fF, which took about 100 ps each once routed,
so run 07 read 516.5 ps of insertion on ``clk_core`` and 600.7 ps on ``clk_bus`` against a
placement estimate of about 390 ps.

Plan
~~~~

Each domain has one tree, and every register sits the same number of levels below its root.
The sinks (run 10) are 8,303 registers and the 19 SRAM clock pins on ``clk_core``, 4,685
registers on ``clk_bus`` and 307 on ``clk_link``. The levels, from the pin to the register
clock pins, are:

.. list-table::
   :header-rows: 1

   * - level
     - cell (SLVT)
     - fanout
     - delay at SS, ps (run 12)
     - wires
   * - ``clk_core`` pin and root test mux
     - AO22x2, beside the pin
     - root buffer, both dividers, both shift delay cells
     - 30 to 35
     - M6, M7
   * - divider, inverter and test mux (``clk_bus``, ``clk_link`` only)
     - SDFHx4, INVx3, AO22x2, all at the root mux
     - 1
     - 85 to 90
     - M6, M7
   * - root buffer
     - BUFx16f
     - 1
     - about 20
     - M6, M7
   * - trunk padding (``clk_core`` 1, ``clk_link`` 5)
     - BUFx12f
     - 1
     - about 15 each
     - M6, M7
   * - trunk repeaters, in segments of about 120 um from the root to the sinks' center (none
       up to 180 um, one up to 300 um)
     - BUFx24
     - 1
     - 35 (core) to 58 (bus, link)
     - M6, M7
   * - branch levels: 4 on ``clk_core``, 3 on ``clk_bus``, 2 on ``clk_link``
     - BUFx24, the lowest two BUFx16f
     - 4
     - 60 at the top, 20 to 30 at the bottom
     - M6, M7
   * - bottom node
     - BUFx16f
     - 6 (core), 14 (bus), 3 (link) leaf drivers in run 12
     - 20 to 40
     - M6, M7
   * - balance buffers, 0 to 3 ahead of a bottom node or a leaf driver
     - BUFx4f
     - 1
     - about 15 each
     - M6, M7
   * - leaf driver: a cloned clock gate, or a leaf buffer for free registers
     - ICGx4 or BUFx3
     - up to 10 registers within 20 um
     - 18 to 25
     - M2 to M7, as signal nets

Each branch level splits its leaf drivers into four groups of equal count, halving the longer
side twice, and puts the group's buffer at its center, so each level's wires are about half
as long as those of the level above. The number of branch levels is chosen so that a bottom
node drives about 16 leaf drivers at most, and is at least two. Every register must be within 350 ps at SS
on ``clk_core`` and within 420 ps on the divided clocks. The plan up to run 19 put the mean
register arrival at 330 to 350 ps on ``clk_core`` and 380 to 410 ps on the divided clocks.
With the inner nets on M6 and M7 the trees are about 30 ps faster, and run 20 routed reads a
mean of 319.1 ps on ``clk_core`` (latest 342.3), 372.6 ps on ``clk_bus`` (387.6) and 320.1 ps
on ``clk_link`` (325.1); the delays per level in the table are still run 12's.

Every clock net that drives no register or SRAM (the muxes' outputs, root buffers, trunk,
branches, bottom nodes and balance buffers) is routed on M6 and M7 with the default wire
rule, and the estimate gives those nets M6's resistance and capacitance (11.9 ohm and 0.176
fF per um). The leaf nets, from a leaf driver to its registers, are at most 20 um across and
are routed and estimated as signal nets. The global router takes that layer range from the
flow's ``set_routing_layers -clock``; the tree is given no other wire rule. Until run 19 the
range was M4 to M7, estimated on M5, and the router chose the layers: run 19's 218 um first
branch of the bus trunk went on M4 and M5 (20 ohm per um) and took 91.2 ps, where run 17's
identical net went on M6 and M7 (12 ohm per um) and took 72.4 ps; ``clk_bus`` read 441.1 ps at
global route in run 19 against 396.8 in run 17. With the inner nets on M6 and M7, run 20
(whose placement is run 19's, the same DEF) reads ``clk_core`` at 342.8 ps at the tree stage
and 353.6 ps at global route, and ``clk_bus`` at 374.6 and 375.7 ps (latest register, late
arrival, the stages' clock reports), against run 19's 355.4 / 372.1 and 409.8 / 441.1 ps.
Estimate and global route now agree within 3% on each tree.

Gated and free registers are balanced at the leaf: a gate and a leaf buffer sit at the same
level, below the same kind of bottom node, and drive clusters of the same size. What is left
is evened out by delay buffers, in three passes on legal placement: every bottom node whose
registers arrive more than half a buffer delay ahead of the 95th percentile of the domain's
bottom nodes gets buffers at its input, and then every leaf driver likewise against the 90th
percentile of the leaf drivers, twice.

The SRAM clock pins take a buffer of their own on the nearest node one level above the bottom,
so they see their clock about one leaf driver (20 to 40 ps) ahead of their registers, which
gives their 50 ps of input hold room. The three SRAMs that the bus tree writes as well (both
descriptor RAMs and the context RAM; the tree stage finds them as the SRAMs with a timing path
from ``clk_bus``) take their buffer on the nearest bottom node instead, as a leaf driver that
is balanced with the others. That buffer is a BUFx12f, which drives the SRAM's 25 fF clock pin
in about the time a leaf driver takes (26 against 21 to 23 ps at SS, tree stage on the first
placement of the RTL with the receive hold folded in). A BUFx8 there took 35 ps, and since
balancing can only add delay, it left these SRAMs 13 to 15 ps after the registers of their
node. Ahead of their registers, their clock pins stood up to 133.6 ps before the latest bus
registers that write them (run 19, bus-to-core crossing skew at SS), and the 80 ps crossing
limit then fails whatever the core lead. Level with the core registers, their core-launched
inputs take their SRAM hold from hold repair.

A clock gate captures its enable at its own clock pin, one leaf driver ahead of its registers,
and the clock check holds gate enables to the crossing limit like register and SRAM captures.
The gate's early clock widens a crossing whose capturing tree leads the launching one and
narrows it the other way. The core tree leads the bus tree by its trunk padding, and the
routed link tree leads the core tree in both modes, although the placement estimate puts it
behind in func. Synthesis therefore gives no gate to core banks with a bus enable and to link
banks with a core enable, and keeps the gates on bus banks with a core enable and on core
banks with a link enable.

Each forwarded clock pin has a BUFx12f driver beside it on the nearest bottom node of its tree,
so it is a leaf of that tree, and the port registers of its interface are registers of the
same tree.

The divided trees start behind the divider, its inverter and the test mux. The dividers and
the shift-mode delay cells hang on the root mux's own output, and all of the divider path is
moved to the root mux, so the bus and link roots come about 90 ps after the core root. The
delay cells take SLVT like the dividers, since in RVT they started the divided trees 31 ps
later in shift than in func (run 17), and ``scan_clk`` drives the root mux without the port
buffer that the placement stage gives it, which cost every tree 20 ps in shift. The
core trunk is then padded until its mean register arrival is 10 ps ahead of the bus tree's,
or until one more buffer would take its latest sink, register or SRAM clock pin, past 335 ps
on the placement estimate, whichever comes first (15 ps under the 350 ps limit, for what
routing adds), and the link trunk until it is 10 ps ahead of the padded core, which is 20 ps
ahead of the bus tree when the core reaches its target. Every crossing of the link tree is with
the core, so the link follows the core when the cap stops it. The dividers' phase logic, and
any other load of the divider path besides the next cell of the clock, hangs on a buffer of
its own at the root, because a phase gate 170 um away on the bus divider's inverter put
``clk_bus`` 45 ps late in run 25's first tree stage. The core takes its
pad buffers one at a time and is timed after each, because a pad buffer costs 13 to 19 ps
and a count worked out at 12 ps a buffer overshot the cap. The core lead is a choice between
the core's own insertion limit, crossing skew and the hold and setup of the crossings:

* Every core-to-bus path pays the lead in hold, since the bus register captures that much
  later (33.4 ps at FF with run 12's 60 ps lead; at FF the trees run at about 0.6 times their
  SS delay), and every bus-to-core path pays it in setup, since the bus register launches
  that much later.
* Crossing skew grows with the lead: the latest bus register stands about the lead plus the
  bus tree's own spread above its mean (37 ps routed in run 19) after a core register.
* The core tree's latest register must stay within 350 ps, so the core can follow the bus
  tree only as far as that allows.

A small lead is therefore better on every count but the core's insertion. Up to run 19 the
lead was a fixed 60 ps, because the core tree sat at the bus tree's 400 ps less 60, on the
edge of its limit, and a smaller lead would have broken it. With the inner clock nets on M6
and M7 the bus tree came down to about 366 ps mean at the tree stage (run 20), and the cap
now sets the lead at about 35 ps. Run 12 routed, for comparison: ``clk_core`` 339.6 ps mean
and 360.8 ps latest, ``clk_bus`` 396.7 and 414.6, ``clk_link`` 383.8 and 395.0, skew 40.1 /
33.2 / 15.6 ps, and the SRAM clock pins at 292.0 to 340.0 ps (``make check-clocks``, SS,
func).

Routed balance
~~~~~~~~~~~~~~

Detailed routing spreads each tree about twice as wide as the tree stage's estimate: in run 25
the core registers went from 310.8-327.4 ps at the tree stage to 305.5-341.5 ps routed, and
the bus registers from 362.2-382.1 to 367.6-400.9 ps (SS, func). The latest bus registers and
the earliest core registers then crossed at 89.2 ps (bus to core) and 85.9 ps (core to bus)
against the 80 ps limit, and the core could not start later as a whole, since its latest sink
stood 8.5 ps under its own 350 ps limit. The first ECO stage therefore balances the core tree
against the bus tree on the routed extraction (``flow/scripts/eco_clock.tcl``), before any
other repair. It walks the data paths between the two trees as the clock check does: every
core register or SRAM whose data inputs start at a bus register, or that starts a path into
one, has the latest such bus partner, and must arrive no more than 70 ps before it (10 ps
under the limit, for the later stages). A core leaf driver (leaf buffer, cloned gate or SRAM
clock buffer) whose registers arrive earlier takes a slower Vt, SLVT to LVT and then to RVT,
first itself and then the balance buffers that feed it alone, one step a round, with the
arrivals timed again after each round. The flavors share footprint and pins, so these steps
need no placement and no routing. A leaf still early once its steps are spent takes a BUFx4f
delay buffer between itself and its registers, as a new cell whose two local nets the last
stage routes; where the buffer alone takes the leaf past the cap, the leaf's own Vt steps are
taken back first. No step takes a leaf's latest register past 344 ps (6 ps under the limit),
or past the core's latest register if that is later, so that the core stays under its
insertion limit with room for what the delay buffers' routes add.
Raising every early core leaf instead, to the 90th percentile of the leaves, took run 25's
setup slack at SS from +10.3 to -18.0 ps; the crossing registers alone took it to -3.8 ps.
In run 26 the balance found 1,753 crossing pins on 343 leaf drivers, 157 of them early by up
to 19.3 ps; 309 Vt steps and 54 delay buffers left the worst 2.8 ps short of the 70 ps aim,
and setup went from -1.3 ps to -3.7 ps before the stage's own repair and to +10.6 ps after it
(``reports/5_1_eco_slow.rpt``). The delay buffers' new nets are timed without wires in the
stage, and their routes added the rest: the clock check of the final database put a descriptor
RAM's clock pin, the core's latest sink, at 346.6 ps, 2.6 ps past the 344 ps aim, and the
crossings at 72.8 ps (bus to core) and 70.1 ps (core to bus) at SS. In run 29 the balance
found 1,796 crossing pins on 342 leaf drivers, 173 of them early by up to 18.0 ps, and took 306
Vt steps and 32 delay buffers. The final database's latest core sink read 343.6 ps and the
crossings 71.2 ps and 70.4 ps at SS. The swap stage leaves the clock cells' Vt as the balance
set it.

Timing repair
-------------

Each repair session loads one corner only, because with several corners loaded a divided
clock's latency up to its divider mixes them and hold repair then chases misses that sign-off
does not see. After the tree, setup is repaired at SS with 20 ps of margin, hold at FF in
func, then at FF with the shift constraints (where ``scan_clk`` reaches the divided trees
through the shift delay cells and the ports have their shift budgets), then at TT, then hold
and setup again at SS, hold with 5 ps of margin. Hold repair runs with ``scan_en`` free,
since sign-off times the scan inputs in func as well. Run 12 took 3,410 hold buffers at FF and
1,932 in shift, and none at TT and SS. After global route, slew, setup and hold are repaired
again at SS on the global routes' parasitics, ``repair_design`` with ``scan_en`` free too, so
that its fanout tree is kept within the slew limit. The resizer reroutes the nets that it
changes by itself there, and incremental global route is opened only for the legalization
after it: opened ahead of the repair as well, the two nested incremental routings took an
edge's usage count below zero and stopped run 09 (GRT-0228, run 18 record). The finish stage
fills the rows, renames nets that the stages named like a cell (Verilog and the SPEF reader
take one name space for both), and writes the final database, DEF, netlist and SPEF.

Five ECO stages (``make eco``, which ``make final`` and ``make signoff`` run ahead of the
finish) repair the routed database on its own extraction: at SS in func (the core tree's
balance against the bus tree, above, then slew, setup and hold), at FF in func (hold), at FF and at SS in shift (hold), and at SS in func again (slew,
setup and hold), since hold buffers placed at FF are not timed at SS. Slew and hold are
repaired with ``scan_en`` free, setup with it low and with a 10 ps margin, hold with a 10 ps
margin, since the last detailed route moved hold in shift at FF by up to 8.2 ps from what the
stage had read (run 17). New and resized
cells are legalized with every other cell locked, the wires of their nets and of the signal
nets of the cells that abut them are destroyed, and incremental global route gives those nets
new guides. Only the last stage runs the detailed router, once for all five, because its pin
access and first passes cover the whole die however few nets changed (about 20 minutes).
Those first passes skip every net that still has its wires, so the rest of the layout stays
as it was routed (run 15: 71,647 of 74,957 routed nets kept their wires, ``make
eco-wires``). A pin without an access point (DRT-1231, run 14) stops the router; the stage
then takes the nets of every pin that the router named out as well and routes again. A
violation that the route leaves takes its nets' wires out, and they are routed again on the
routed database, up to three times (``flow/scripts/eco_route_fix.tcl``); where the violation
is against an SRAM, that layer is kept clear in a 0.2 um strip along the SRAM's edges for that
route and the strip is taken out again before the database is written. Run 25's route left an
M2 jog 11 nm from the east edge of ``u_bank4_low``; a route of the net alone put the same jog
6 um further north, and with the strip it routed clean. Each stage records its cells,
rerouted nets, violations and slack in ``reports/5_*eco*.rpt``. Hold repair in a stage may
add buffers up to 5% of the cells. Run 20's FF stage stopped at the earlier 2% (1,638
buffers) with hold met but short of the margin, once its routed trees had put the bus tree
15 ps further behind the core than the estimate had.

After the Vt swaps a sixth stage repairs hold at FF in shift once more and routes the nets
that it touched (``flow/scripts/eco_hold_shift.tcl``). The port budgets count from the mean
clock arrival at the registers, which the constraints take when they are read, and the other
stages read them before the extraction. In run 29 that set the message port's input budgets
in shift 28 ps apart from sign-off's, which reads the constraints after its own extraction,
and sign-off found 212 hold misses at FF in shift (-16.1 ps at ``msg_in_data[2]``) and 50 at
TT. The sixth stage reads the constraints again after every SPEF that it reads.

Nets that an earlier stage left without wires read the placement estimate in the stages
after the first, and the extraction replaces it on every routed net. ``repair_design`` runs
only in the first stage, on the routed database, because under the estimate it estimated
every net again and the hold repair after it then missed 113 hold misses at SS (run 15).
Unrouted nets still read optimistic for setup, which is the reason for its margin, and it
was not enough. Reading them as no wire, run 15's last stage saw -6.0 ps before the route and
-27.7 ps after it, on one path whose driver's net had grown six hold buffers in the FF and
shift stages; with the estimate, run 16's last stage saw +18.8 ps and the route gave -19.8
ps on the same endpoint. A sixth stage at SS on the ECO's routed database, with the full
repair, stopped in the resizer (RSZ-0074: the global routes that it builds a net's tree from
reached 1 of 12 pins).

What the route costs is taken back on the routed database by Vt swaps alone
(``5_5_eco_swap``, ``flow/scripts/eco_swap.tcl``). Every cell on a path that misses setup at
SS in func by less than 5 ps may take the next faster flavor (RVT to LVT, LVT to SLVT). The
flavors of a cell share footprint and pins, so no cell moves and no wire changes, and the
stage needs no router. A faster cell shortens the hold paths through it as well, so the
stage reads every candidate's hold slack in func at TT and FF and in shift at SS, TT and FF,
each in an OpenROAD session of its own run side by side, and leaves alone a cell with less
than 15 ps in any of them. Swaps go along each failing path, slowest cell first, until the
path meets the margin. The same five sessions then read hold again on the swapped database,
and the stage fails if a swapped cell misses. Hold buffers, registers and the clock cells,
whose Vt the clock balance sets, are never swapped.
On run 16's routed database two swaps (an OA21x2 and a MAJx2 to LVT) took the one failing
endpoint from -19.8 to +9.0 ps. The hold check after the swaps has been seen to stop the stage
only on a forced swap: ``tests/swap_guard`` takes the slowest cell with a faster flavor on the
worst hold path at FF, swaps it past the guard through ``VHUB_SWAP_FORCE``, and on run 19's
ECO database the stage stopped on it at -0.83 ps in func at FF.

The kit's clock gates (ICGx*) time CLK to GCLK only under the condition (ENA) + (!ENA * SE),
and OpenSTA passes no edge through a gate whose SE is held at 1, as ``scan_en`` is in shift.
The ECO stages therefore read a run-time copy of each SEQ library, written into the build
folder, with that condition left out of the gates' timing arcs, as sign-off times them. Before
that, the registers behind the gates were untimed in the flow's shift sessions, and run 14
signed off with 452 hold misses at FF in shift that its shift stage had not seen. Since run
17 the tree stage's shift hold repair (``4_2_hold_shift``) reads the same copy.

Extraction runs in an OpenROAD session of its own on the database as written, because
extraction drops the router's patches from the database that it reads. The earlier ECO, which
extracted in its own session, left the detailed router with about a million violations in its
first pass (1.07 million at 30% on run 13's database, also with no edit at all). Before that,
with a fresh global route, the router took 12,248 routed nets for broken against the new
guides (run 07).

Margins and figures
-------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
     - reason
   * - starting utilization
     - 52%
     - the plan's figure; repair and the trees bring it to about 56%
   * - placement density
     - 0.62
     - channels between the macro columns stay routable
   * - fanout trees of BUFx6f, 24 loads each
     - every signal net of more than 64 loads
     - ``repair_design`` buffers a high-fanout net as one long chain or behind one strong
       buffer; a net of 94 loads under a BUFx10 signed off at 0.34 ns of slew against 0.32
       (run 17)
   * - global route adjustment
     - 0.25 on M2 to M4, none on M5 to M7
     - with 0.25 on M5 to M7 as well, whose tracks the straps thin, routes ran 12% longer
       and clock nets up to five times their span (run 10)
   * - clock gate clusters
     - 10 loads within 20 um
     - 12 within 30 um left clock pins at 144 ps of slew at TT (run 06)
   * - repair margins after the tree
     - 20 ps setup, 5 ps hold
     - the trees' placement estimate holds on global-route parasitics (run 10); a 20 ps hold
       margin put 14,469 endpoints at FF within it, against 1,656 that miss
