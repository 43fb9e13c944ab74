Run 25: release 1.2
===================

Release 1.2 is laid out from its RTL in one run. It started from an empty build folder on a
clean checkout of commit ``9643394`` (the repaired RTL and bench, and the flow with the swap
stage's and the ECO's fixes of run 24):

.. code-block:: sh

   make signoff THREADS=8 SIGNOFF_FLAGS=--record

Synthesis gave 68,135 cells (65,643 for release 1.1's RTL in run 24): the repairs, and 509
registers of six banks whose clock gates synthesis now leaves out because their enable comes
from a tree that runs behind the capturing one. The floorplan's utilization is 53.22% (50 to
54% allowed), placement took 608 s, and setup after placement was +3.7 ps at SS on
placement-estimated wires. The four-state check on the synthesized netlist passed (``make
xcheck-netlist``).

The first tree stage
--------------------

The tree stage's clock report put ``clk_bus`` 45 ps later than run 24's:

.. code-block:: text

   clock corner registers min_ps max_ps mean_ps spread_ps
   clk_core slow 8818 311.8 328.4 319.6 16.6
   clk_bus slow 4973 396.7 416.6 407.6 19.9
   clk_link slow 307 399.1 412.4 402.3 13.3

The bus divider's clock inverter, which drives the bus tree's test mux, also drove a phase
gate of the clock unit that the placer had put 170 um away, at (50.9, 101.3) um; in run 24 it
was the link divider's inverter that had such a load. The tree stage buffers the dividers'
other loads at the root, but not the inverters'. The core, held to its 335 ps cap, then sat
88 ps ahead of the bus mean, and the link, padded to the bus, 83 ps behind the core, which
puts the crossings past 80 ps. The run was stopped during routing.

Commit ``77a90c2`` gives the inverters' other loads a buffer at the root as well, and pads the
link trunk toward the padded core (every crossing of the link tree is with the core) instead
of toward the bus. On a copy of this run's placement the tree stage then gave:

.. code-block:: text

   clk_core slow 8818 310.8 327.4 318.5 16.6
   clk_bus slow 4973 362.2 382.1 373.1 19.9
   clk_link slow 307 314.4 327.7 317.5 13.3
   CHECK func  slow crossing   "clk_bus->clk_core, 54071 pairs"               68.7     80 PASS
   CHECK func  slow crossing   "clk_link->clk_core gates, 926 pairs"          35.5     80 PASS

with every item of the clock check passing in both modes at SS and FF on the placement
estimate. The checkout of the run was moved to that commit and ``make signoff`` went on in
the same build folder: synthesis, floorplan, grid, scan and placement keep their databases,
whose inputs the commit does not change (the stamps compare contents), and every stage from
the tree stage on ran again.

ECO
---

The four ECO stages before the route added 41 slew buffers and 45 changes at SS in func (slew
repaired with the new 20 ps margin, setup -1.3 to +11.4 ps), 3,659 hold buffers at FF in func
(-45.3 to +10.0 ps), 1,227 at FF in shift (-45.9 to +10.0 ps) and 17 at SS in shift. The last
stage's detailed route stopped twice on pins without an access point (DRT-1231, on
``bus_req_context[353]``'s D pin and ``record_page[7]``'s SI pin), each stop costing about 10
minutes, and the third attempt ended with one violation:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: inst:u_pool.u_bank4_low.u_ram net:net13374
   	bbox = (150.9640, 52.8660) - (150.9790, 52.8840) on Layer M2

``net13374`` is a branch of the ``scan_en`` tree that the first ECO stage's slew repair made
(driver ``load_slew13375`` at (104.8, 65.3) um), with loads on both sides of the pool SRAM
``u_bank4_low`` (x 134.2 to 151.0 um): three cloned clock gates at x = 158 um and eleven
registers and gates at x = 102 to 105 um. The marker sits on the SRAM's east edge. The stage
stops on a violation, so no ``5_eco.odb`` was written.

The stage now takes the wires of a violation's nets out and routes them again on the routed
database (``flow/scripts/eco_route_fix.tcl``, up to three times; commit ``eb946b9``). That
route was run by hand on the stage's routed database with the same script, and it ended with
one violation of the same net on the same edge, 6 um further north (150.964, 58.932) um. The
database with that violation was then taken on by hand as ``5_eco.odb``, and ``make signoff``
went on from the swap stage, so that sign-off judges everything else of the layout. Neither
step is what the flow of the release commit does: there the stage stops after its third fix
route. The next fix is to keep a slew repair's branch on one side of an SRAM (or to split the
three far loads onto a branch of their own), judged on this database.

The swap stage found one failing endpoint (setup -6.8 ps at SS) and swapped one cell (+10.3
ps); the finish stage and the GDS followed.

Sign-off
--------

.. code-block:: text

   FAIL  routing      4 of 5 items passed
           fail rules/Metal_Spacing/M2: 1 in .../routing/violations.txt: inst:u_pool.u_bank4_low.u_ram and net13374 at 150.971 58.941 um
   SIGNOFF FAIL vhub (not signed off): 27 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: bench (16 of 16), coverage (98.53% of lines, 98.25% of branches),
mutants (29 of 30, 16 of 20 control), gate-level simulation (24 of 24), equivalence, the RTL
check, crossings, the KLayout DRC deck, LVS, the grid and IR drop, slack in every mode and
corner, electrical (worst slew 0.2724 ns at SS, where run 24 failed at 0.3204 ns) and clocks.
``--record`` wrote the run's figures into ``runs/signoff.csv``. The miss stands in
``signoff/pending`` with its figure and cause.

.. list-table::
   :header-rows: 1

   * - figure (sign-off, run 25)
     - value
   * - setup slack, func, SS / TT / FF (SS and FF are estimates)
     - +10.3 / +248.2 / +342.7 ps
   * - setup slack, shift, SS / TT / FF
     - +323.4 / +370.5 / +394.3 ps
   * - hold slack, func / shift, SS / TT / FF (SS and FF are estimates)
     - +25.2 / +12.2 / +4.4 ps; +25.2 / +12.2 / +5.7 ps
   * - static IR drop, VDD / VSS
     - 1.14% / 1.32%
   * - power at TT, workload
     - 119.3 mW
   * - cells: synthesis / placed
     - 68,116 / 80,660; utilization 57.03%
   * - router violations
     - 1 (the marker above)

The make stopped here
---------------------

While sign-off ran, ``make picture-final`` and ``make clock-pins`` were started from the main
checkout with ``STAGE_DIR`` set to this run's build folder. That checkout's flow files are those
of ``eb946b9``, so the picture target found the ECO stages' stamps changed, wrote its own stamps
and reran the four ECO stages before the route in this folder. It was stopped in the fifth.
``make own-checks`` of the run then read those stamps as changed and started the ECO stages
again, and was stopped too. Neither touched ``final.odb``, ``final.v``, ``6_final.spef`` or
``final.gds`` (written at 19:38 and 19:39, before either started), which sign-off had judged.
The own checks were then run on those files with their own targets from the run's checkout:

.. code-block:: sh

   make -C tests/scan NETLIST=build/vhub/final.v STITCH_REPORT=build/vhub/reports/3_2_stitch.rpt
   make -C tests/divider NETLIST=build/vhub/final.v
   make check-clocks ODB=build/vhub/final.odb SPEF_SLOW=build/vhub/6_final.spef SPEF_FAST=build/vhub/6_final.spef
   make check-cells ODB=build/vhub/final.odb

A stage folder is the property of one checkout's make; no target is to be run on it from
another checkout.

Own checks
----------

Scan shift passed through all eight chains, the divider check (0 of 4,424 cases failed) and
``make check-cells`` (SLVT 9.81%) passed. ``make check-clocks`` failed 4 of its 78 items:

.. code-block:: text

   CHECK func  slow insertion  "clk_core, mean 320.5"                        341.5    350 PASS
   CHECK func  slow insertion  "clk_bus, mean 381.8"                         400.9    420 PASS
   CHECK func  slow crossing   "clk_bus->clk_core, 54071 pairs"               89.2     80 FAIL
   CHECK func  slow crossing   "clk_core->clk_bus gates, 938 pairs"           53.3     80 PASS
   CHECK func  slow crossing   "clk_core->clk_bus, 6106 pairs"                85.9     80 FAIL
   CHECK shift slow crossing   "clk_bus->clk_core, 54071 pairs"               85.0     80 FAIL
   CHECK shift slow crossing   "clk_core->clk_bus, 6106 pairs"                81.7     80 FAIL
   clock check: 4 of 78 items fail

The clock-gate enables that cross trees, which the check now holds to the limit, read at most
53.3 ps (core to bus) and 24.9 ps (link to core). The register crossings between the bus and
the core fail: the tree stage's estimate was 68.7 ps, and routing put the bus tree's mean 8.7
ps later (381.8 ps) and the latest core register 14 ps later (341.5 ps). The core stops at its
335 ps cap on the estimate, 55 ps ahead of the bus tree's mean, where run 24's bus tree was 25
ps earlier. The next work is a bus tree with less insertion (its trunk and levels), judged at
the tree stage with the routed offset above in hand.

.. list-table::
   :header-rows: 1

   * - item
     - run 24
     - run 25
   * - ``clk_core`` insertion, SS, func
     - 352.0 (FAIL)
     - 341.5
   * - ``clk_bus`` insertion, SS, func
     - 367.8
     - 400.9
   * - crossings bus to core / core to bus, SS, func
     - 42.6 / 40.1
     - 89.2 (FAIL) / 85.9 (FAIL)
   * - crossing clock-gate enables, SS
     - not held to the limit
     - at most 53.3
   * - sign-off
     - FAIL (electrical, 2 slew pins)
     - FAIL (routing, 1 marker)
