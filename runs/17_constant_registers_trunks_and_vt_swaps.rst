Run 17: constant registers kept, trunk repeaters rounded, Vt swaps after the ECO
================================================================================

The RTL of commit ``16af825`` laid out from synthesis with the flow of commit ``9c019e7``. It
differs from run 16's in four points. Every ``opt`` of synthesis runs with ``-keepdc``, so
that a register with a constant input, an enable and no reset keeps its flip-flop. The tree
stage rounds the trunk repeater count instead of truncating it. The tree stage's shift hold
repair reads the clock gates without their enable condition, as the ECO does. A new stage
after the ECO's detailed route (``5_5_eco_swap``) repairs setup on the routed database by Vt
swaps alone. Synthesis to GDS took about two hours on 8 threads, 44 minutes of it in the
ECO's last stage.

Synthesis and the RTL comparison
--------------------------------

Run 15's comparison left 6 next states and ``msg_out_data[7]`` unproved. They all read bits
like ``own_data[7]`` of the message port, which every event loads with 1 and which has no
reset. ``opt_dff`` replaced such bits by the constant, because their value before the first
load is undefined, and the RTL keeps that value open. With ``-keepdc`` synthesis keeps 314
more flip-flops (13,805) and gives 65,532 cells (+603). Sign-off's rtl check passed on the
placed netlist (run on a copy of ``3_place.odb``) and on the final one (7 of 7 items; 311 of
44,044 compare points rest on random cycles).

The structure check then failed on its own list: 32 outputs that the ``[[allow]]`` entries
named as constant (``msg_out_data[3]`` to ``[7]``, ``[35]``, ``[40]`` to ``[63]``,
``axi_awid[2]`` and ``[3]``) now come from kept registers, and a name that matches no finding
fails. Those names left the list; ``msg_out_last`` and ``link_tx_error`` stay.

Clock trees
-----------

Run 15's bus trunk ran 265 um from the root mux to its center and got two repeaters of 38
and 40 ps, one more than a segment of that length needs, and the core and link trunks were
padded after it. Rounded, the count gives no repeater on the core and bus trunks and one on
the link trunk, and the core took one padding buffer (run 15: two) and the link none (five).

.. list-table::
   :header-rows: 1

   * - SS, func
     - run 15
     - run 17
   * - tree stage, placement estimate: core / bus / link latest register
     - 382.3 / 430.4 / 419.0 ps
     - 354.8 / 409.4 / 387.1 ps
   * - routed, ``make check-clocks``: core / bus / link insertion
     - 371.0 / 437.4 / 393.9 ps
     - 348.6 / 393.5 / 334.8 ps
   * - routed: skew within core / bus / link
     - 36.6 / 28.4 / 18.1 ps
     - 39.5 / 54.7 / 14.7 ps
   * - routed: bus to core / core to bus crossing
     - 122.2 / 93.8 ps
     - 115.2 / 66.7 ps
   * - routed, shift: core / bus insertion
     - 388.2 / 484.0 ps
     - 366.8 / 442.4 ps

So func meets every insertion limit at SS for the first time. ``make check-clocks`` still
fails 7 of 58 items: the bus-to-core crossing into the SRAM clock pins (115.2 ps at SS and
84.9 at FF in func; 145.9 and 95.9 in shift), the core-to-bus crossing in shift at SS (97.4
ps), and the shift insertion at SS. In shift, ``scan_clk`` reaches the root mux through the
placement stage's port buffer (21.9 ps, against 1.8 for ``clk_core``), and the RVT delay
cells that stand in for the SLVT dividers start the divided trees 31 ps later than in func.

Hold, route and ECO
-------------------

The tree stages placed 2,981 hold buffers at FF in func and 1,296 in shift (run 15: 3,353
and 1,754). Global route had no overflow, and the repair at global route left +10.9 ps of
setup on ``clk_core``. Detailed routing ended with 0 violations.

.. list-table::
   :header-rows: 1

   * - ECO stage
     - before
     - after the repairs
     - cells added
   * - SS func
     - setup -8.5 ps
     - setup +11.7 ps
     - 3 (7 new or resized)
   * - FF func
     - hold -19.0 ps
     - hold +5.0 ps
     - 318 (run 16: 841)
   * - FF shift
     - hold -26.9 ps
     - hold +5.0 ps
     - 103 (810)
   * - SS shift
     - hold -42.9 ps
     - hold +5.1 ps
     - 151 (13)
   * - SS func, then the detailed route
     - setup +13.8 ps, hold +12.3 ps
     - no change
     - 0; after the route setup +11.4 ps, hold +20.9 ps
   * - Vt swaps
     - setup +11.4 ps
     - nothing to swap
     - 0

The ECO's route stopped three times on a pin without an access point (DRT-1231:
``u_axi_manager.r_resp_q[1]/SE``, ``u_msg_port.in_fifo_data[3][38]/SE``,
``g_engine[2].u_engine.second_beats[6]/SI``), each about ten minutes in, and routed with 0
violations on the fourth attempt. The first log had already named the first two pins, but
the stage took out one net per attempt.

The swap stage was tried first on run 16's routed database, where the route had left setup
at -19.8 ps at one endpoint. Two swaps (``_090681_`` OA21x2 and ``_090647_`` MAJx2, RVT to
LVT) gave +9.0 ps in the stage's own timing, and no hold view moved. Sign-off's slack and
electrical checks on that database after the finish stage passed (``--only
slack,electrical``: setup +9.0 ps, hold +1.4 ps, 36 of 36 and 13 of 13 items).

Sign-off
--------

``signoff run signoff/vhub.toml --record``: SIGNOFF FAIL, 26 checks pass, slack and
electrical fail, with the rows for rtl and setup taken out of the pending list.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1034 s
   FAIL  electrical   7 of 13 items passed, 737 s
           fail slew/func/FF: 42 pins over; worst _109417_/B 0.3442 ns (at most 0.32), _109419_/B 0.3441 ns (at most 0.32)
   FAIL  slack        34 of 36 items passed, 739 s
           fail hold/shift/SS: -0.000822 ns (at least 0), scan_in[6] to msg_out_data[41]$_DFF_P_/SI; 1 of 30421 endpoints miss, by 0.000822 ns in all
           fail hold/shift/FF: -0.003229 ns (at least 0), msg_in_data[18] to u_msg_port.in_data_q[18]$_DFF_P_/D; 29 of 30421 endpoints miss, by 0.04225 ns in all

Setup passes at every corner in both modes (+11.4 ps at SS). Every slew miss is a load of
one net, ``net5490``: an AO21 drives 94 AND3 inputs within 17 by 17 um through one BUFx10,
which the placement stage's ``repair_design`` put there. The fanout tree of the placement
stage only serves nets of more than 100 loads. The ECO's design repair runs at SS on the
routed database with a 10% margin, and the net grew over the limit afterwards, most at FF.
The hold misses are left by the ECO's last detailed route, which the FF and SS shift stages
had read at +5.0 and +5.1 ps with the placement estimate on the nets still to be routed.

Own checks on the final database: scan shift through all eight chains passes, the divider
check passes (0 of 4,424 cases fail), ``make check-cells`` passes (SLVT 10.66%), and ``make
check-clocks`` fails as above.

What was not run: the hand-off views and clock-pin tables were not built from this
database, and ``make eco-wires`` was not run.
