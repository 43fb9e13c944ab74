Run 19: shift clock path, fanout trees and the ECO's hold margin
================================================================

Run 17's synthesis, floorplan, grid and scan databases (copied with their stamps, so
unchanged) went on from placement with the flow of commits ``66fdbbd`` to ``67769d9``. The
changes answer run 17's sign-off and clock check:

* The tree stage connects ``scan_clk`` straight to the root mux, as ``clk_core`` is, and
  gives the shift-mode delay cells SLVT like the dividers that they stand in for.
* Every signal net of more than 64 loads gets the placement stage's fanout tree (100
  before), which took 50 nets.
* The ECO repairs hold with a 10 ps margin (5 before), and after a stopped detailed route
  it takes out the nets of every pin that the router named.
* The route stage opens incremental global route only around the legalization (run 18).

A first attempt with the tree changes alone, from run 17's placement, was stopped in the
tree stage when run 17's sign-off came back, since it would have repeated run 17's slew and
hold misses. Placement to GDS then took 2 hours 5 minutes on 8 threads, an hour of it in the
ECO's last stage.

Clock trees
-----------

The shift path now matches func. At SS in shift ``clk_core`` came down from 366.8 to 350.6
ps and ``clk_bus`` from 442.4 to 413.7, within 2 ps of their func figures. The func trees
are the same at the tree stage as run 17's, but they routed slower at the same wire lengths:
the bus trunk's first branch took 91.2 ps against run 17's 72.4 on a 218 um net of the same
length, and ``clk_bus`` read 441.1 ps at global route against 396.8. Why the routed RC grew
was not examined.

.. list-table::
   :header-rows: 1

   * - routed, ``make check-clocks``
     - run 17
     - run 19
   * - func, SS: core / bus / link insertion
     - 348.6 / 393.5 / 334.8 ps
     - 351.8 / 415.5 / 334.4 ps
   * - shift, SS: core / bus / link insertion
     - 366.8 / 442.4 / 364.0 ps
     - 350.6 / 413.7 / 311.2 ps
   * - func, SS: skew within core / bus / link
     - 39.5 / 54.7 / 14.7 ps
     - 41.4 / 58.4 / 13.7 ps
   * - func, SS / FF: bus to core crossing
     - 115.2 / 84.9 ps
     - 133.6 / 105.2 ps
   * - func, SS: core to bus crossing
     - 66.7 ps
     - 86.9 ps
   * - shift, SS: bus to core / core to bus crossing
     - 145.9 / 97.4 ps
     - 133.1 / 86.4 ps

``make check-clocks`` fails 8 of 58 items: ``clk_core`` insertion at SS by 1.8 ps in func
and 0.6 ps in shift, and the bus-to-core crossings at both corners and the core-to-bus
crossings at SS in both modes.

Hold, route and ECO
-------------------

The tree stages placed 3,001 hold buffers at FF in func and 1,395 in shift. Global route
had no overflow, and detailed routing ended with 0 violations.

.. list-table::
   :header-rows: 1

   * - ECO stage
     - before
     - after the repairs
     - cells added
     - nets routed again
   * - SS func
     - setup +11.4 ps
     - unchanged
     - 3
     - 15
   * - FF func
     - hold -21.7 ps
     - hold +10.0 ps
     - 3,500 (run 17: 318)
     - 12,670
   * - FF shift
     - hold -52.7 ps
     - hold +10.0 ps
     - 1,017 (103)
     - 4,045
   * - SS shift
     - hold -47.5 ps
     - hold +10.2 ps
     - 11 (151)
     - 45
   * - SS func, then the detailed route
     - setup +18.7 ps, hold -42.1 ps
     - hold +10.4 ps
     - 1; after the route setup +9.9 ps, hold +30.1 ps
     - 4
   * - Vt swaps
     - setup +9.9 ps
     - nothing to swap
     - 0
     -

The 10 ps margin cost ten times the buffers of run 17 at FF in func. The detailed route
started from 20,144 violations (run 17: 4,118) and ended with 0 after five passes. It stopped
three times on a pin without an access point, each time on one pin (``r_resp_q[1]/SE`` of
the AXI manager again, then ``next_pointer[700]/SE`` of the allocator and
``bus_req_context[335]/SI``), after 1, 2 and 14 minutes. The last stage's hold repair moved
the worst hold slack from -42.1 to +10.4 ps with one cell, the same kind of jump as in run
16's last stage, which says again that the resizer's parasitics changed under it.

Sign-off
--------

``signoff run signoff/vhub.toml --record``, with the pending rows for rtl and setup taken
out, gives the first pass of the design:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 687 s
   PASS  slack        36 of 36 items passed, 690 s
   PASS  rtl          7 of 7 items passed, 1088 s
   SIGNOFF PASS vhub: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - sign-off item
     - run 17
     - run 19
   * - setup, func, SS
     - +11.4 ps
     - +9.9 ps
   * - hold, func, SS / TT / FF
     - +20.9 / met / met
     - +30.1 / +16.7 / +5.8 ps
   * - hold, shift, SS / TT / FF
     - -0.8 / met / -3.2 ps
     - +30.1 / +16.7 / +2.9 ps
   * - slew
     - 42 pins over at FF (one net)
     - pass at every corner
   * - rtl
     - pass
     - pass

Own checks on the final database: scan shift through all eight chains and the divider check
(0 of 4,424 cases fail) pass, ``make check-cells`` passes (SLVT 10.05%, utilization 55.92%),
and ``make check-clocks`` fails as above. The hand-off views were built again from this
database (``make handoff check-views``: 13 of 13 items pass, port slack within 0.01 ps of the
database at 1,404 port edges; ``make check-views-bad`` fails on the edited arc as it must),
and ``make clock-pins`` wrote the integration notes' tables. ``make eco-wires`` was not run.

A clean checkout of commit ``f0ad82f`` (the same flow files), run with ``make signoff`` from
an empty build folder, gave databases byte for byte equal to run 19's from floorplan through
``5_route.odb``; only the source paths inside the synthesized netlist's attributes differ. It
was stopped in the first ECO stage, because the session could not hold it to the end.
