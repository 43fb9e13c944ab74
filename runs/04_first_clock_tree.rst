Run 04: first clock tree and first routing attempt
==================================================

The clock tree stage ran on the placed database of run 02 (the RTL of that run), and global
and detailed routing were tried after it. The aim was the first complete picture, not
closure.

The tree script moves the root mux beside the ``clk_core`` pin, buffers each mux output,
takes the dividers, the 19 SRAM clock pins and the forwarded clock pins off the tree builder
and reconnects them (each SRAM on the input of its nearest core leaf buffer), builds the
trees with BUFx12f on M5 wire estimates, reads the SDC again after ``clock_tree_built``, pads
the core and link trunks toward the bus tree and repairs setup (func) and hold (scan enable
free, so the chains are covered).

Clock arrival at the registers, one corner per session, placement parasitics (ps):

.. code-block:: text

   corner  clock     min   mean  max   spread
   SS      clk_core  504   567   631   127
   SS      clk_bus   570   606   716   146
   SS      clk_link  582   597   627    45
   FF      clk_core  311   350   391    80
   FF      clk_bus   351   373   453   102
   FF      clk_link  346   359   386    41
   SS      clk_bus_out pin 684, clk_link_out pin 624

Worst slack after the tree, one corner per session (ps): SS setup -25.6 core, +61 bus, +54
link (44 endpoints, TNS -434); FF hold -54.2 core, -12.6 bus, +3.1 link (5 endpoints, TNS
-76). Hold repair inserted 21,743 buffers (80,006 cells in all) and ended with RSZ-0064.

Misses against the specification: insertion 567 ps on ``clk_core`` (limit 350) and about 600
ps on the divided clocks (limit 420); skew 127 ps on core and 146 ps on bus (limit 80). The
core and bus means are 39 ps apart, so crossings are near their limit.

Problems met and their fixes: the forwarded clocks shared a net with the divided clocks
(CTS-0114), so they are deleted before the build and the SDC creates them again; the dummy
load cell has no physical view (CTS-0118, ``-dont_use_dummy_load``); the tree builder cloned
the bus mux and its clone carried no generated clock, so the muxes are now dont_touch with a
buffer after each; clock gates were clustered 168 um wide (now 8 cells within 30 um, and
ICGx4 in place of ICGx1); leaf nets over 50 um in the pool are split; setup repair with scan
enable free chased 8,566 false shift paths at 1 GHz, so setup is repaired in func alone.

Routing: global route has no overflow (24.5% usage). After setup repair at global route the
worst setup slack is -4.5 ps on core and -92 ps on bus. Detailed routing stops in its first
iteration with DRT-0255 (no access to a pin) on the east-edge pins of pool column 0 only
(banks 0 to 3, low half). Column 2, drawn the same way, routes. The one difference found is
an M7 power strap with V6 and V7 via arrays directly over column 0's pin edge. That is a
lead, not a confirmed cause. Scan chain 1 ends on the link divider, which sits on the root
net, and its path to ``scan_out[1]`` misses hold.

Not reached: finish, GDS, sign-off.
