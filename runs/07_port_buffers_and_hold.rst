Run 07: port buffers, scan_en repair, hold at three corners
===========================================================

The RTL is that of commit ``2e58d14`` (the same synthesized netlist as run 06); the flow is
that of commit ``c848fb9``, with the finish stage reading the routed database. The run made
the changes that run 06's sign-off called for: a buffer at every port but the clocks,
``repair_design`` with ``scan_en`` free, hold repair at FF, TT and SS with 20 ps margins,
hold repair at SS after global route, clock gate clusters of 10 loads within 20 um (1,583
gates), the forwarded clock pins' port buffers taken off again, and the landing pads at half
pitch over the SRAM block.

Stages
------

Placement: +2.5 / +239.6 / +140.0 ps (core, bus, link) at SS with ideal clocks. Tree stages
(placement parasitics, SS): core mean 308.1 ps, maximum 364.0, spread 97.7; bus 363.0, 390.8,
63.8; link 361.2, 409.5, 78.7. Hold repair inserted 14,678 buffers at FF (margin 20 ps, not
all met, RSZ-0064), 1,002 at TT and none at SS; setup +20.4 ps at SS. Global route: no
overflow, 24.7% usage; after repair at global route -33.2 ps setup and -16.7 ps hold at SS.
Detailed route: 0 violations in 23 minutes, 17.8 GB at peak. 83,293 cells placed, 56.2%
utilization.

The first ECO stage stopped. Without global routes in the session the resizer failed
(RSZ-0074, a tree from global routes for a net that had none); with a fresh global route
first, it inserted 276 hold buffers and the detailed router then reported 12,248 nets whose
existing wires no longer met their new guides (checkConnectivity). The ECO stages are left
out of the flow until that is solved.

Sign-off
--------

``signoff run signoff/vhub.toml --record`` (21 minutes) gave SIGNOFF FAIL with 23 checks
passed; the figures are in ``runs/signoff.csv``. Excerpt:

.. code-block:: text

   PASS  structure (34 constant outputs listed), placement, design, equiv, crossings, bench,
         coverage, grid, lvs, gatesim, macros, parasitics, corners, power (115.7 mW), drc,
         mutants, exceptions, constrained, sdc, routing, goals
   FAIL  electrical   slew/func/SS: 1095 pins over; worst _111548_/A 1.607 ns (at most 0.32)
   FAIL  slack        setup/func/SS -0.0438 ns, 61 endpoints, -0.669 ns in all
                      hold/func/FF -0.1328 ns, 4079 endpoints; hold/func/TT -0.0780 ns
                      output_hold/func/FF -0.0683 ns on msg_out_valid
   FAIL  ir           drop/VSS 3.2267 % (at most 3); VDD passes
   FAIL  rtl          4303 of 13983 registers' next states unproved
   FAIL  clocks       slew/func/TT 85.7 ps (at most 60) at 2 clock pins

Compared with run 06: the port buffer item and the scan_en slew are gone, setup improved from
373 failing endpoints to 61, and VDD now passes; hold got worse. The new slew misses are on
nets driven by a single tie cell across the die (the output buffer of ``link_tx_error`` and
constant data pins), which the resizer leaves alone.

Own checks (``make own-checks`` on this database): scan shift passes (1,561 of 1,583 gates
closed by their enable on some shift edge), the divider check passes, the cell check passes
(SLVT 6.26%, outline as frozen), and the clock check fails. Clock check at SS in func, on the
finish stage's SPEF (ps):

.. code-block:: text

   clk_core  max 516.5  mean 323.1  skew 243.2
   clk_bus   max 600.7  mean 481.7  skew 207.4
   clk_link  max 373.1  mean 341.8  skew  54.4
   crossings worst: bus to core 323.0, core to bus 240.8, link to core 101.6, core to link 71.8

Worst setup path at SS in func (sign-off's ``timing/func/SS/setup.rpt``, shortened, ns):

.. code-block:: text

   Startpoint: _111486_ (clk_core)   Endpoint: u_tx_path.tx_word_data[37]$_DFFE_PP_ (clk_core)
     0.3232 ^ _111486_/CLK                      launch, through the register tree
     0.3969 ^ _111486_/QN (SDFHx1)
     0.6112 ^ place9029/Y (BUFx5_SL)            select fanned out to 52 loads in four buffers
     1.1016 ^ _078545_/Y (OA222x2)              six gates of the word mux
     1.2572 v u_tx_path.tx_word_data[37]/D      data arrival
     1.2634 ^ u_tx_path.tx_word_data[37]/CLK    capture, through a cloned gate (0.2634 into the cycle)
    -0.0438   slack (VIOLATED): launch 60 ps later than capture

Worst hold paths at FF: ``u_pool.rx_data[15]`` to ``u_pool.u_bank6_low.u_ram/wd_in[15]``
(-132.8 ps), and, typical of the thousands of misses, ``u_axi_manager.axi_wr_data[7]`` to
``u_desc_fetch.data_descriptor[0][7]`` (-108.6 ps), whose capture clock comes through the
gates' tree 205 ps after the launch register's clock.

Cause of the clock misses
-------------------------

The latest bus register sits behind a cloned gate on the builder's tree of gates. Its path
from the bus tree's root runs through four branch nets of 37 to 59 fF, each 57 to 114 ps once
routed (``clkbuf_0_..._root`` 98.0 ps, ``clknet_0_..._split1`` 111.4 ps,
``clknet_3_6_0_..._split0`` 113.6 ps). The builder treats the gates as macro sinks and builds
their tree with few buffers over long spans, and the placement estimate on M5 wires had put
the whole tree at 391 ps. The register tree of the same clock, built from finer clusters,
stays near its estimate.

Two tree variants were tried afterwards on run 08's placement, with the clock stage alone
and the clock nets' half-perimeter as the measure of long wires (run 07's tree: 84 nets over
50 um, 24 over 80 um, the longest 177 um). A buffer distance of 30 um instead of 60 gave 67
and 20 (core spread 113 ps, bus 60 ps on placement parasitics), and adding branching-point
buffers at 15 um gave 68 and 25 with a wider core spread (158 ps). Neither shortens the
longest nets, which are the trunk from the root to the tree's center and the top branches of
the gates' tree. ``repair_clock_nets -max_wire_length 40`` warns that wires under 151 um only
add delay, which shows that the M5 estimate of the clock wires is far more optimistic than
their routed delay.

Next steps from this run: build the gates' tree like the registers' (shorter buffer
distance, clusters by diameter), estimate clock wires with the routed layers' resistance,
split tie cells per load, and make the ECO stage keep the routed nets' guides.
