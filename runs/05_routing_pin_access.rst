Run 05: pin access at the pool macros, second attempt
=====================================================

Run 04 stopped in detailed routing with DRT-0255 (no access to a pin) on the east-edge pins
of pool column 0. The lead then was an M7 power strap pair, with its V6 and V7 via arrays,
right over that column's pin edge. This run tested it on the placement of run 03 (current
RTL but the allocator hand-over and the ``axi_wlast`` reset), with the M7 strap offset
chosen by query so that no strap lies within 1 um of any SRAM pin edge.

.. code-block:: text

   M7 strap offset 4.240 um, clear of 12 SRAM pin edges
   before: [ERROR DRT-0255] ... u_pool.u_bank0_low.read_data\[27\] in worker of routeBox ( 87640 31780 ) ( 91630 35770 )
   after:  [ERROR DRT-0255] ... u_pool.u_bank0_low.read_data\[0\] in worker of routeBox ( 87780 23940 ) ( 91770 27930 )

The lead is refuted: the same pins still fail, and column 1 (pins facing west at
107.514 um) now fails as well. ``pdn.tcl`` keeps its first strap offset.

What the failures have in common: every failing access point lies on the east edge of its
router worker box (x = 91.77 or 107.73 um; the workers are 7 gcells of 0.57 um, so they
repeat every 3.99 um), the failing pin edges sit 0.19 to 0.26 um inside a worker boundary
while the columns that route sit 0.59 to 0.66 um inside, and the SRAM pins lie off the M4
track grid (DRT-0418 for every SRAM, for example ``rd_out[0]`` at y 27.858 to 27.882 um
against a track at 27.900 um). The next attempt places the pool columns so that each pin
edge is at least 1 um from a worker boundary, or moves the macros in y so their M4 pins land
on tracks. Neither is tested yet.

Clock tree on this placement, one corner per session (ps): SS mean 517.6 core, 563.8 bus,
558.1 link, spreads 130.9, 89.3 and 77.4; FF mean 323.1, 343.3 and 338.9. Worst SS setup
-117.0 ps on clk_core (152 endpoints), worst hold -270.8 ps at SS and -208.0 ps at FF on the
scan path from ``u_clocks.link_divider`` (clocked at the root, 56 ps) to the next flop of its
chain (556 ps). Global route: no overflow, 23.95% usage; after setup repair at global route
-46.5, -128.3 and -67.5 ps.

The scan stitch now keeps the clock unit's registers off the ends of every chain and lists
their positions in ``3_2_stitch.rpt``; the divider's hold miss moved from ``scan_out`` to
the next flop in the chain, so it needs a lockup latch after each divider or much shorter
trees. The floorplan and scan check passed.

Not reached: detailed routing, finish, GDS, sign-off.
