Run 29: release 1.3
===================

Release 1.3 mends three faults of release 1.2 in its RTL: the IN ACK and the endpoint disable
take effect at once and a release queue keeps a freed packet's pages until its data packet has
been sent, a bus reset frees the OUT packet of a transfer that an endpoint disable dropped, and
the clock unit closes the bus and link handshakes from the core while a reset holds the
dividers. The run started from an empty build folder on the main checkout at commit
``ee791ac``, on 8 threads pinned to cores 7 to 14, with the flow of release 1.2, and ran
``make final`` again at ``4699ade`` on cores 0 to 7 after its first sign-off (below):

.. code-block:: sh

   make final

Between the two commits the RTL, the constraints and every stage through the Vt swaps read the
same files; ``4699ade`` adds a hold stage after the swaps and points the finish at it, so a
``make signoff`` of it from an empty folder builds this layout (the flow is deterministic at a
pinned thread count; that was not run from empty).

Runs 27 and 28
--------------

Run 27 laid out the RTL before the allotment count mend and was stopped in its route stage
when that mend landed. Run 28, on the RTL with the mend, was stopped in its route stage after
its hold stages had put three BUFx2 hold buffers between the link divider register and the
link clock mux:

.. code-block:: text

   == u_clocks.u_link_mux.u_mux AO22x2_ASAP7_75t_SL
     A1 net u_clocks.link_divider driver _065360_ (INVx3_ASAP7_75t_SL) fanout 3
       <- hold12029 (BUFx2_ASAP7_75t_R) net net12028 fanout 2
       <- hold9769 (BUFx2_ASAP7_75t_R) net net9768 fanout 2
       <- hold12028 (BUFx2_ASAP7_75t_R) net net12027 fanout 2
       <- u_clocks.link_divider$_SDFFE_PP0N_ (SDFHx4_ASAP7_75t_SL) net _000562_ fanout 3

The port close was then set by the divider clear, which reads the link divider register. That
register is clocked at the root, the close registers at the core's leaves, so the path missed
hold at FF and the repair buffered the divider's output, which is also the clock's source.
``clk_link`` came out at 403.8 to 415.2 ps at SS after the hold stages, against 320.4 to 331.8
ps after the tree stage. Commit ``ee791ac`` sets the close from the divider hold, a core
register, and in this run the link tree kept its tree-stage insertion through the hold stages
(313.4 to 326.4 ps at SS).

Flow
----

Synthesis gave 69,925 cells (release 1.2: 68,116), the floorplan 53.71% utilization in the
same outline, and placement setup at SS with ideal clocks -16.0 ps before and +19.5 ps after
its repair. The tree stage's trees came out as run 26's within a few ps:

.. list-table::
   :header-rows: 1

   * - tree stage, SS (ps)
     - run 29
     - run 26
   * - ``clk_core`` registers
     - 310.4 to 327.1
     - 310.8 to 327.4
   * - ``clk_bus`` registers
     - 365.9 to 385.6
     - 362.2 to 382.1
   * - ``clk_link`` registers
     - 313.4 to 326.4
     - 314.4 to 327.7

Global routing had no overflow, and detailed routing left 0 violations (1,713 s). The first
ECO stage's clock balance found 1,796 crossing pins on 342 leaf drivers, 173 of them early by
up to 18.0 ps; 306 Vt steps and 32 delay buffers left 45 drivers at most 0.9 ps short of the
70 ps aim. Setup at SS read -5.3 ps before the stage, -8.7 ps after the balance and +10.9 ps
after the stage's repair. The later stages added 3,197 hold buffers at FF in func, 1,037 at
FF in shift and 16 at SS in shift. The last stage's detailed route stopped once on a pin
without an access point (DRT-1231 on ``completion_data[34]``'s SI pin, about 16 minutes), and
the second attempt left 0 violations; setup after it read +7.3 ps at SS, and the swap stage
found no failing endpoint. The ECO stage took 2,164 s.

First sign-off and the sixth ECO stage
--------------------------------------

The first sign-off run on this database failed on hold in shift only:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 785 s
           fail hold/shift/TT: -0.006261 ns (at least 0), msg_in_data[49] to u_msg_port.in_data_q[49]$_DFF_P_/D; 50 of 31597 endpoints miss, by 0.1198 ns in all
           fail hold/shift/FF: -0.016121 ns (at least 0), msg_in_data[2] to u_msg_port.in_data_q[2]$_DFF_P_/D; 212 of 31597 endpoints miss, by 1.896 ns in all

The ECO stages read the constraints before the routed extraction, and the port budgets count
from the mean clock arrival at the registers, which the constraints take when they are read.
On ``5_eco.odb`` at FF in shift, the same path read +12.36 ps with the constraints as the
stages read them and -16.12 ps with the constraints read again after the SPEF, sign-off's
figure. The new stage (``flow/scripts/eco_hold_shift.tcl``, commit ``4699ade``) runs the ECO
once more after the Vt swaps, at FF in shift, with the constraints read again after every
SPEF, and routes the nets that it touched:

.. code-block:: text

   corner fast mode shift
   before setup_ps 403.9 hold_ps -16.1
   after_repair setup_ps 403.9 hold_ps 10.0
   cells_added 468
   route_stop 0 u_hub.control_data\[65\]$_SDFF_PN0_/SE net net295_tree0_334_net0
   detailed_route_violations 0
   after setup_ps 404.1 hold_ps 7.1

It took 1,086 s, with one router stop on a pin without an access point. The sign-off run that
had found the misses was stopped before its later checks, and its figures were not recorded.

Sign-off
--------

On the final database of ``4699ade``:

.. code-block:: sh

   signoff run signoff/vhub.toml --record -j 10
   signoff run signoff/vhub.toml --release -j 14

The first (1,300 s) wrote the run's figures into ``runs/signoff.csv`` and gave ``SIGNOFF PASS
vhub: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``; the second
gave ``SIGNOFF PASS vhub: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults`` in 1,073 s, its record check passing on 19 of 19 items. Sign-off refuses ``--release`` and ``--record`` in one run.

.. list-table::
   :header-rows: 1

   * - figure (sign-off, run 29)
     - run 29
     - run 26
   * - setup slack at SS / TT / FF, func (ps)
     - +7.3 / +254.3 / +337.2
     - +9.8 / +261.4 / +339.3
   * - hold slack at SS / TT / FF, shift (ps)
     - +26.6 / +16.5 / +7.1
     - +24.5 / +16.5 / +4.1
   * - hold slack at FF, func (ps)
     - +7.8
     - +4.6
   * - IR drop VDD / VSS
     - 1.16% / 1.28%
     - 1.14% / 1.32%
   * - power at TT, workload (mW)
     - 118.9
     - 119.4
   * - cells, synthesis / placed
     - 69,906 / 81,632
     - 68,116 / 81,497
   * - coverage, lines / branches
     - 98.39% / 98.26%
     - 98.53% / 98.25%
   * - mutants caught, all / control
     - 29 of 30 / 16 of 20
     - 29 of 30 / 16 of 20
   * - exceptions / excepted endpoints / multicycle paths
     - 10 / 30 / 10
     - 6 / 12 / none

The mutant check's one survivor among all modules is the packet engine's line 1151, the mark
that an endpoint disable sets on a queued entry of the release queue, stuck at 0; the review
run's case for it fails only when the mark is off for every entry. The four control survivors
are release 1.2's.

Own checks
----------

``make own-checks`` on the final database passed: scan shift through 8 chains, 0 of 4,424
divider cases, 82 clock items (core / bus / link insertion 343.6 / 396.4 / 303.8 ps at SS in
func, bus to core 71.2 ps and core to bus 70.4 ps, clock-gate enables at most 55.6 ps), SLVT
8.95% and utilization 56.88%. ``make handoff check-views`` wrote the views and passed 13 of 13
items, ``make check-views-bad`` failed on its edited arc, and ``make clock-pins`` and ``make
picture-final`` wrote the integration notes' tables and the README's picture from this
database. The hand-off model first stopped on the port close's two windows at the link pins
(``link_rx_ready reaches domains clk_core clk_link with different windows``), and now counts
the periods that the constraints give each register (commit ``b5f021c``).

``make ci`` from an empty build folder on a clean worktree of ``dd60c28`` passed in about 15
minutes on cores 0 to 14 (the flow through placement, ``check``, ``early`` and
``xcheck-netlist`` beside sign-off's lock, design, bench, coverage and mutants checks, ``make
xcheck`` and ``make xcheck-powerup``).
