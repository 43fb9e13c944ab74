Run 15: registers kept through synthesis, and the ECO with clock gates timed in shift
=====================================================================================

The RTL of commit ``16af825`` laid out from synthesis with a synthesis script that keeps the
RTL's registers (commit ``74d14a0``), the scan chains shared out among the trees as the SDC
lists them (``25984d1``), and the ECO stages as they stand after run 14's sign-off: five
stages (SS func, FF func, FF shift, SS shift, SS func again), the clock gates read without
their enable condition, and one detailed route (``3048c85``). The finish reads the last ECO
stage's database (``3d43bfd``). Synthesis to route took about an hour on 7 threads.

Synthesis kept 14,255 registers against 13,300 before and gave 64,929 cells (+1.2%). The
stitch stage first stopped on its own check, because the floor-share allocation of the new
flop counts gave the trees 5 / 2 / 1 chains where the SDC times 4 / 3 / 1; the chains now
follow the SDC's list, and the longest has 2,115 flops. The tree stages placed 3,353 hold
buffers at FF in func and 1,754 in shift, global route had no overflow, repair at global
route left +10.1 ps of setup, and detailed routing ended with 0 violations.

.. list-table::
   :header-rows: 1

   * - ECO stage
     - before
     - cells added
     - nets routed again
   * - SS func
     - setup -11.1 ps
     - 14 (11 resized)
     - 97
   * - FF func
     - hold -27.3 ps
     - 917
     - 3,258
   * - FF shift
     - hold -52.7 ps
     - 1,260
     - 4,400
   * - SS shift
     - hold -85.2 ps (24 endpoints)
     - 14
     - 41
   * - SS func, then the detailed route
     - setup -6.0 ps, hold +8.2 ps
     - 0 (1 resized)
     - 7; 0 violations after the route, setup -27.7 ps and hold +23.2 ps at SS

The detailed route took 20 minutes and kept the wires of 71,647 of the 74,957 routed nets
(``make eco-wires``: 3,310 rerouted, 2,205 new nets). Two attempts before this one were
stopped: with the placement estimate read under the extraction, the hold repair after
``repair_design`` found none of the 113 hold misses at SS that its own report read
(-25.7 ps), and a sixth stage on the routed database, meant for the setup miss below, stopped
in the resizer with RSZ-0074 and was taken out of the flow.

Whole sign-off (``signoff run signoff/vhub.toml --record``): SIGNOFF OPEN, 26 checks pass,
slack and rtl open under their pending rows. A first whole run read FAIL only because the
pending row for hold, which nothing fails under any more, was still in place; the second run,
with the rows of run 15, is the one recorded.

.. list-table::
   :header-rows: 1

   * - sign-off item
     - run 14
     - run 15
   * - setup, func, SS
     - -11.1 ps, 30 endpoints
     - -27.7 ps, 1 endpoint
   * - hold, func, SS / TT / FF
     - +21.5 / +9.5 / -7.5 ps
     - +23.2 / +11.1 / +4.4 ps
   * - hold, shift, SS / TT / FF
     - -31.2 / -13.2 / -19.0 ps (3 / 5 / 452 endpoints)
     - +23.2 / +11.1 / +4.4 ps
   * - slew and capacitance
     - pass
     - pass
   * - register next states unproved (rtl)
     - 2,926 and 2 outputs
     - 6 and 1 output
   * - IR drop, VDD / VSS
     - 1.15% / 1.21%
     - 1.15% / 1.21%
   * - placed cells, utilization
     - 72,848, 55.1%
     - 75,575, 55.6%

The setup miss runs from ``bus_resp_descriptor[42]`` to ``u_context_pipe.u_pages.state[2]``.
Its driver's net grew six hold buffers in the FF and shift stages (for a core-to-bus path
that shares the net), and the last SS stage read those nets without wires. The rtl items left
are the 15 constant register bits that synthesis ties off and the registers that read them.

The own checks pass for scan shift through all eight chains, the divider phase (4,424 cases)
and the cells (SLVT 9.71%, utilization 55.07%). The clock check fails: ``clk_core`` 371.0 ps
and ``clk_bus`` 437.4 ps of insertion in func at SS, crossing skew 122.2 ps bus to core, and
in shift 388.2 / 484.0 / 425.9 ps and crossings up to 151.7 ps. Run 15's trees came out
about 30 ps slower than run 14's in every domain already at the tree stage (``clk_core``
365.6 ps mean against 327.5), which was not examined. The hand-off views of run 15 pass the
view check (13 of 13, ``make handoff check-views``), and the clock pin tables in the
integration notes are run 15's (``make clock-pins``).
