Run 02: placement at four engines
=================================

The flow of run 01 was repeated with ``DMA_ENGINES = 4``, the count nearest 50,000 cells.

.. code-block:: text

   1_synth_vt.rpt      cells 58069   LVT 22.3%   RVT 67.5%   SLVT 10.2%
   2_1_floorplan.rpt   die_um 219.510 219.510   core_area_um2 46306.7   utilization_pct 51.98
   3_place_timing.rpt  clock   worst_slack_ps_before worst_slack_ps_after
                       clk_core -36.2  21.4
                       clk_bus   95.3 218.4
                       clk_link  42.2 161.3
                       tns_ps 0.0   cells 56316   SLVT 5.2%

Synthesis took 118 s and timing-driven placement 630 s on eight threads. The figures are from
the placement that ran again after a comment-only change of the SDC (the stamps hash content,
comments included); the first pass gave +32.7, +207.8 and +158.8 ps. The placed design
meets setup on every clock with ideal clocks, inside the bounds set for the trial netlist
(-50, -100 and -200 ps). ``scripts/check_floorplan.tcl`` passed (8 chains, 113 clock gates
with their test enable on ``scan_en``), and ``signoff run --early`` on ``3_place.odb`` gave
PARTIAL with lock, placement, constrained, exceptions and sdc passing (52,014 timed
endpoints).

The layout picture shows the pool's bank registers in channels W and E and the read
registers in the gap between them, but the page allocator's 896 next-pointer flops sit in
the south-west corner, far from the pool, and the arbiter fills the strip north of the pool.
The four DMA engines sit in the south strip. Neither placement hurts timing at this stage.

Worst path on clk_core: from the context pipeline's clear-sweep flag through its free-queue
logic (``3_place_paths.rpt``). The pool read path and the arbiter stages are not among the
worst paths.

Not done in this run: hold repair, clock tree, congestion analysis, routing.
