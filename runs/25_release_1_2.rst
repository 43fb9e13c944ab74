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

At this commit the run was in the ECO's detailed route.
