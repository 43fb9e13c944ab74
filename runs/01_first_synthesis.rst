Run 01: first synthesis and placement, eight engines
====================================================

The whole RTL at full size went through ORFS synthesis (flat, slow corner, LVT, RVT and SLVT
allowed, inferred clock gates) and our own floorplan, power grid, scan swap, placement, scan
stitch and setup repair stages, with ``DMA_ENGINES = 8``.

Synthesis gave 69,181 cells, 14,840 flops and 152 inferred clock gates, in 24,559 um2 of which
15,449 um2 are the 19 macros. The plan estimated 51,800 cells at eight engines. The largest
differences are the AXI manager (6,478 against 3,000), the message port (4,102 against
2,000), the context pipeline (about 7,500 against 3,000) and the RX path (3,849 against
2,000). One DMA engine is 1,735 cells.

.. code-block:: text

   1_synth_vt.rpt      cells 69181   LVT 23.1%   RVT 65.6%   SLVT 11.2%
   2_1_floorplan.rpt   die_um 227.772 227.880   utilization_pct 51.95   aspect 1.000
   3_place_timing.rpt  clock   worst_slack_ps_before worst_slack_ps_after
                       clk_core  -30.4  14.8
                       clk_bus   135.5 157.7
                       clk_link  -79.6 117.2

Decision: the sizing rule sets ``DMA_ENGINES`` to the count whose cell total comes nearest
50,000. Each engine is about 2,800 cells once the AXI manager's and fetcher's per-engine parts
are counted, so four engines (the lowest count allowed) give about 58,000 cells, the nearest
value. The other units were neither padded nor cut. Run 02 repeats the flow at four engines.

Not done in this run: hold repair, clock tree, congestion analysis.
