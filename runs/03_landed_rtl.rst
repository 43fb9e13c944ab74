Run 03: placement of the RTL after the bench fixes
==================================================

The RTL changes since run 02 are the packet engine's 16-entry response queue, the context
pipeline's deferred ERDY set and its constant part-select writes, the registered
``link_rx_ready`` and the domain hold during the context clear. The flow ran unchanged, in
its own build folder, on four threads.

.. code-block:: text

   1_synth_vt.rpt      cells 64487   LVT 22.5%   RVT 68.2%   SLVT 9.3%
   2_1_floorplan.rpt   die_um 223.722 223.830   core_area_um2 48160.9   utilization_pct 51.97
   3_place_timing.rpt  clock   worst_slack_ps_before worst_slack_ps_after
                       clk_core -10.2   5.7
                       clk_bus  128.5 238.1
                       clk_link -74.3 118.4
                       tns_ps 0.0   cells 63061   SLVT 4.4%
   3_place_named_paths.rpt
   pool read, core readers    slack 527.6 ps  u_pool.u_bank3_high.u_ram/rd_out[3] to u_pool.pool_rd_data[67]
   pool read, requestor 2     slack 491.0 ps  u_pool.u_bank3_low.u_ram/rd_out[9] to u_pool.axi_rd_data[9]
   arbiter stage one          slack 101.0 ps  u_arbiter.hold_member[1] to u_arbiter.stage_loan[1]
   arbiter stage two          slack 149.1 ps  u_arbiter.stage_valid[0] to u_arbiter.hold_member_onehot[1]
   arbiter grant              slack 479.3 ps
   arbiter busy update        slack 248.6 ps

The cell count grew by 6,418 over run 02, mostly the packet engine's larger response queue
and the 512 flops and priority encoder of the deferred ERDY set. ``DMA_ENGINES`` stays at 4,
the lowest value allowed, which is still the count nearest 50,000. Setup is met on every
clock at placement with ideal clocks. The worst core path runs from the packet engine's ERDY
replay slots into its response queue (``3_place_paths.rpt``). The floorplan and scan check
passed (8 chains, 125 clock gates on ``scan_en``).

Not done in this run: hold repair, clock tree, routing.
