Physical design
===============

``vhub`` is implemented flat on ASAP7 with the kit's 7.5-track cells in three Vt flavors and
19 fakeram macros. Every stage is a Tcl script of our own under ``flow/scripts`` that finds
its objects by query and saves a database; only synthesis runs inside OpenROAD-flow-scripts.
``flow/flow.mk`` reruns a stage when the content of one of its inputs changes.

Floorplan
---------

The die is sized from the synthesized netlist at 52% utilization, with flops counted at the
area of their scan twins, and has been frozen since RTL freeze at 223.776 x 223.830 um
(50,088 um2, ``flow/outline.json``). The floorplan stage now takes that outline and stops if
a netlist would need more than 56% of it.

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

M1 and M2 rails, M5 straps (0.12 um at 5.4 um pitch, over the macros too, dropping onto
their M4 supply pins), M6 straps (0.288 um at 5.4 um), M7 straps (0.544 um at 21.6 um) and an
M8 and M9 mesh (1.6 um at 25 um) with the block's supply pins on M9. The V6 and V8 arrays
use a wider cut pitch, since the default arrays break the deck's cut spacing. The landing
pad pattern is in the integration notes; sign-off is fed at the pads' points only.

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
one tie cell for each value and its net crossed the die with 1.6 ns of slew (run 07).

The root mux stands beside the ``clk_core`` pin, with a strong buffer after it. The two
dividers and the shift-mode delay cells hang directly on that buffer's net, so that the
divided trees start about 80 ps after the core root in func and through a matched delay in
shift. The divider path uses SDFHx4 registers and SLVT inverters and muxes.

Synthesis gives each wide enabled register bank one clock gate (125 in all). The tree stage
copies each gate once for every cluster of at most 10 loads within 20 um and places the copy
at its cluster's center, so that a gate drives its registers directly, about where a leaf
buffer would. The tree builder then builds one tree per domain over the registers and the
gates, from SLVT buffers, with the gates' own nets left to the gates. Its latency balancing
is undone: it counted the divided registers in the core tree while the dividers were off it
and put up to 190 ps of delay ahead of the gates (run 06 record).

The SRAM clock pins take the input of their nearest leaf buffer, so they are clocked one
buffer ahead of the registers around them. Each forwarded clock pin gets a driver beside it,
fed from the input of the nearest leaf of its tree. Finally the core trunk is padded until
its mean arrival is 50 ps ahead of the bus tree's, and the link trunk until it is 10 ps
ahead, which keeps crossing skew near the core tree's own spread while the core insertion
stays under the divided trees'.

Timing repair
-------------

Each repair session loads one corner only, because with several corners loaded a divided
clock's latency up to its divider mixes them and hold repair then chases misses that sign-off
does not see. After the tree, setup is repaired at SS, hold at FF, then at TT, then hold and
setup again at SS, each with 20 ps of margin for what routing moves. Hold repair runs with
``scan_en`` free, since sign-off times the scan inputs in func as well. After global route,
setup and hold are repaired again at SS on the global routes' parasitics. The finish stage
fills the rows, renames nets that the stages named like a cell (Verilog and the SPEF reader
take one name space for both), and writes the final database, DEF, netlist and SPEF.

Two ECO stages (``make eco``) are meant to repair the routed database on its own extraction,
at SS and then at FF, and route the touched nets again. They do not work yet: without global
routes in the session the resizer stops (RSZ-0074), and with a fresh global route the
detailed router then finds 12,248 nets broken against the new guides (run 07). The finish
stage therefore reads the routed database as it is.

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
   * - global route adjustment
     - 0.25 on M2 to M7
     - no overflow at 23% usage (run 06)
   * - clock gate clusters
     - 10 loads within 20 um
     - 12 within 30 um left clock pins at 144 ps of slew at TT (run 06)
   * - repair margins after the tree
     - 20 ps setup and hold
     - routing moved hold by up to 72 ps and setup by 55 ps (run 06)
