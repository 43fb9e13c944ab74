Run 06: clock trees rebuilt, first routed database
==================================================

The RTL is that of commit ``2e58d14``; the flow is that of commit ``7466ebd`` plus the net
renaming in the finish stage. Synthesis gave 64,764 cells, and the floorplan the same outline
as run 03 (die 223.776 x 223.830 um, 51.98% starting utilization). Placement timing at the
slow corner with ideal clocks: +2.4 ps core, +199.8 ps bus, +125.2 ps link, TNS 0.

Pin access
----------

Every SRAM now sits with its pin centers on M4 tracks, which moved each macro up by less than
one track pitch. The router's DRT-0418 warning (a pin off the routing grid), given for every
SRAM pin in runs 04 and 05, is gone, and so is the pin-access stop (DRT-0255) at the pool.

Clock trees
-----------

Four tree variants were tried on the placement of run 03 before this run, each read from the
clock arrivals at the slow corner with placement parasitics (ps):

.. code-block:: text

   variant                                      core mean/max/spread  bus mean/max/spread
   run 05, one gate a bank, both corners        518 / 581 / 131        564 / 725 / 89
   a  gates cloned (16 loads, 30 um), SLVT tree 403 / 483 / 143        455 / 490 / 80   (both corners loaded)
   b  a, with level balancing, obstruction aware 455 / 578 / 156        493 / 530 / 80
   c  b, the clones' nets skipped by the builder 386 / 497 / 207        436 / 470 / 74
   d  c, the builder's delay buffers removed     393 / 510 / 156        434 / 492 / 77

Variant c showed the cause of the gated registers' lateness: the tree builder's latency
balancing put nine delay buffers (190 ps) ahead of the core tree's gates, because while the
dividers are held off the tree the divided clocks have no path from their master, and the
balancing counts their registers in the core tree. With the buffers removed (d), gated and
free registers arrive within 20 ps of each other, and the spread comes from a few long leaf
nets. This run takes d, and adds the fastest Vt on the divider path (SDFHx4 dividers, SLVT
inverters and muxes), which starts the bus tree 83 ps after the core root instead of 115.
It also holds the shift-mode delay cells off the tree builder and puts them back on the
root, since in run 05 they sat on a core leaf and the divided trees started 750 ps late in
shift.

Hold is now repaired one corner a session: at FF (4,371 buffers, clean), then at SS (4 more,
clean), where run 05 with both corners loaded inserted 22,658 and still missed.

Result after the tree stages, slow corner, placement parasitics (ps):

.. code-block:: text

   clock     min    mean   max    spread
   clk_core  303.9  339.9  392.2   88.2
   clk_bus   338.8  376.0  402.0   63.2
   clk_link  356.3  372.3  403.9   47.6
   SRAM clock pins 294.4 to 368.0, clk_bus_out pin 391.6, clk_link_out pin 406.0
   worst setup +1.7 core, +195.7 bus, +113.0 link; hold clean at FF and SS

The core tree misses its limits (350 ps insertion, 80 ps spread): 221 registers in the east
pool channel arrive 370 to 400 ps behind branch nets of 80 fF or more, and the core trunk
carries three pad buffers (40 ps) to keep the crossings near the bus tree. Splitting leaf
nets over 40 um instead of 60 um moved the core maximum to 380 ps and the spread to 87 ps
(tried on this placement, not taken).

Routing
-------

Global route: no overflow, 23.1% usage (M3 35.4%, the highest). Setup at global route read
-427.9 ps on core before repair and -41.2 ps after (TNS -703 ps). Detailed route converged
to 0 violations in 24 minutes on 8 threads, 911 mm of wire and 826,217 vias, 17 GB at peak.
The whole stage took 40 minutes with the tree stages.

Finish and sign-off
-------------------

The finish stage fills the rows, renames 1,789 nets that the tree stages had named like
cells or like a moved port, and writes the views; the GDS is merged by KLayout. Timing on
the finish stage's own extraction at SS: -52.9 ps setup on core (TNS -3,531 ps), hold -45.8
ps on core; register arrivals 308 to 450 ps on core and 369 to 471 ps on bus. Routing
lengthened the trees by 40 to 70 ps over the placement estimate.

The whole ``signoff run signoff/vhub.toml`` (about 17 minutes) gave SIGNOFF FAIL, 22 checks
passed. Excerpt of its report:

.. code-block:: text

   FAIL  structure    34 constant outputs not listed under [[allow]]
   PASS  equiv, crossings, design, bench, coverage, placement, grid, lvs, parasitics
   FAIL  electrical   slew: 514 pins over at SS, worst scan_en_tree1_600/A 1.649 ns (at most 0.32)
                      port_buffers: 93 ports meet logic with no buffer or pad between
   FAIL  slack        setup/func/SS -0.0529 ns, 373 of 29366 endpoints
                      hold/func/SS -0.0458, TT -0.0529, FF -0.0717 ns (2393 endpoints)
                      output_hold/func/FF -0.0258 ns on axi_wlast
                      hold/shift/SS -0.1176 ns, axi_bid[1] to u_axi_manager.wr_done_id[1]
   PASS  power (114 mW), gatesim, drc (106 of 529 windows), mutants, routing, exceptions,
         constrained, sdc, goals
   FAIL  ir           drop/VDD 4.77 %, drop/VSS 3.02 % (at most 3), 20 pads a rail
   FAIL  rtl          3934 of 13971 registers' next states unproved; 238 RTL registers
                      have no partner in the final netlist
   FAIL  clocks       slew/TT 144.1 ps (at most 60) at 8 clock pins
   ERROR record       no row in runs/signoff.csv yet

The project's own checks on the same database (``make own-checks``): scan shift through all
eight chains passes (1,182 of 1,198 clock gates closed by their enable on some shift edge,
so their SE kept the chain shifting), the divider check passes 1,120 of 1,120 reset cases,
the cell check passes (SLVT 6.81%, die 223.776 x 223.830 um), and the clock check fails 21
of 58 items. Clock check at SS in func, on the finish stage's SPEF (ps):

.. code-block:: text

   clk_core  max 449.5  mean 350.9  skew 141.4   (limits 350, 80)
   clk_bus   max 471.4  mean 415.5  skew 102.0   (limits 420, 80)
   clk_link  max 365.9  mean 350.2  skew  32.5
   crossings worst: bus to core 176.8, core to bus 111.2, link to core 83.1, core to link 28.1

What the run decided: the tree structure of this run is the base (gated and free registers
balanced, hold repair one corner a session), but the routed trees are 40 to 70 ps slower than
their estimate and the core and bus spreads are far over 80 ps; ports need buffers; scan_en's
tree needs repair with its case analysis lifted; hold must be repaired at TT as well; the
constant outputs are listed; and the pad pitch is halved over the SRAM block. With the denser
pads alone, VDD reads 3.19% (worst in the pool's read channel) and VSS passes.
