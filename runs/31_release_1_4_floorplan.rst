Run 31: release 1.4 laid out again, floorplan without ABC's buffers
===================================================================

Run 30 laid out release 1.4's RTL with release 1.3's flow, and ``make ci`` then failed on the
project's floorplan check:

.. code-block:: text

   utilization_pct 54.86
   FAIL utilization at the floorplan 54.86% is outside 50.0 54.0

The release table adds about 3,500 cells, and in the outline frozen at RTL freeze the
netlist that the floorplan takes filled 54.86% of the core (run 29: 53.71%). Of its
10,980 um2 of cells, 471 um2 were 6,441 buffers that ABC puts on wide-fanout nets with no
knowledge of where the loads will sit. The placement stage's ``repair_design`` and fanout
trees buffer those nets again on the placed wire lengths, so the floorplan stage now removes
ABC's buffers first (commit ``9db5469``), keeping the two clock delay cells. The outline, the
RTL and every later stage are unchanged.

Two other ways were tried at the floorplan and placement. ABC's area script in place of its
delay script took the floorplan to 54.50%, with -77.6 ps at placement against run 30's
+4.3 ps, and it was not pursued. A smaller release table was not tried: each of its 24
entries holds 22 bits of packet and context that no other structure keeps, and the units
document's bound sets the count.

The run started from the synthesized netlist of run 30 (same RTL and synthesis script, so
the stage was not rerun) on the main checkout at ``9db5469``, on 8 threads pinned to cores 7
to 14 (``make final``).

Flow
----

.. list-table::
   :header-rows: 1

   * - figure
     - run 31
     - run 30
   * - utilization at the floorplan (``make check``)
     - 53.89%
     - 54.86%
   * - cells and macros after placement (um2)
     - 26,773
     - 26,790
   * - setup at placement, SS, estimated wires (ps)
     - -48.6
     - +4.3
   * - setup after the tree stage's repair, ``clk_core``, SS (ps)
     - +22.8
     - +20.5
   * - tree stage, ``clk_core`` / ``clk_bus`` / ``clk_link`` registers, SS (ps)
     - 308.9-326.0 / 334.1-354.5 / 320.4-333.4
     - 309.1-326.4 / 358.8-380.2 / 311.3-323.8
   * - detailed route
     - 0 violations, 1,808 s
     - 0 violations, 1,679 s
   * - routed balance: latest core sink, early drivers, Vt steps
     - 357.3 ps, 13, 18
     - 360.5 ps, 0, 0
   * - fifth ECO stage: route stops (DRT-1231), time
     - 1, 2,321 s
     - 3, 3,765 s
   * - setup at SS before and after the Vt swaps (ps)
     - -6.7 / +7.3
     - -30.4 / +7.3

Without ABC's buffers the placement's estimate starts worse, since ``repair_design`` fixes
only slew, capacitance and fanout, and the tree stage's setup repair then closes it with 27
buffers and 241 resized cells (run 30: 14 and 272). The bus tree came out 25 ps earlier at the
tree stage.

Sign-off
--------

On the final database of ``9db5469``:

.. code-block:: sh

   signoff run signoff/vhub.toml --record -j 10
   signoff run signoff/vhub.toml --release -j 10

The first wrote the run's figures into ``runs/signoff.csv`` and gave ``SIGNOFF PASS vhub: 28
passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``. The release run
after it gave ``SIGNOFF PASS vhub: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults`` (about 25 minutes on 10 cores), its record check passing on 19 of 19 items.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - run 31
     - run 30
   * - setup slack at SS / TT / FF, func (ps)
     - +7.0 / +257.5 / +307.4
     - +7.3 / +261.3 / +323.3
   * - hold slack at SS / TT / FF, shift (ps)
     - +25.1 / +16.2 / +5.3
     - +21.3 / +16.3 / +10.0
   * - hold slack at FF, func (ps)
     - +5.3
     - +9.7
   * - IR drop VDD / VSS
     - 1.15% / 1.39%
     - 1.15% / 1.30%
   * - power at TT, workload (mW)
     - 120.7
     - 120.4
   * - cells, synthesis / placed
     - 73,421 / 86,735
     - 73,421 / 85,863
   * - utilization, final (sign-off)
     - 58.96%
     - 58.76%
   * - coverage, lines / branches
     - 98.40% / 98.27%
     - 98.40% / 98.27%
   * - mutants caught, all / control
     - 29 of 30 / 16 of 20
     - 29 of 30 / 16 of 20

The worst hold at FF (+5.3 ps in both modes) is a scan path,
``u_context_pipe.u_pages.seen_queued`` to the SI pin of ``u_context_pipe.loaded_index[7]``.
The sixth ECO stage found +10.0 ps after its repair and +5.3 ps after its route, with 33
cells added.

Own checks
----------

``make own-checks`` fails on the core clock's insertion and passes the rest: scan shift
through 8 chains, 0 of 4,424 divider cases, SLVT 10.20% and utilization 58.41%. The clock
check fails 2 of 78 items:

.. code-block:: text

   CHECK func  slow insertion  "clk_core, mean 318.8"                        357.3    350 FAIL
   CHECK shift slow insertion  "clk_core, mean 317.1"                        355.7    350 FAIL

The latest sink is ``u_context_pipe.lock_index[119]``. The routed extraction before the ECO
stages already put 41 core leaf drivers over 350 ps, all on one branch of the trunk
(``core_clk_root_tree_3_0``), and 40 of them carry a balance buffer from the tree stage. Run
30's final database showed the same on another branch (35 of its 36 leaves over 350 ps under
``core_clk_root_tree_3_2``, 33 of the 36 with a balance buffer). No
repair was tried in this run. The crossings pass with less margin than in run 30: bus to core
75.2 ps and core to bus 76.6 ps at SS in func (run 30: 54.4 and 56.0), against 80 ps. Bus and
link insertion read 401.0 and 310.6 ps.

``make handoff check-views`` wrote the views and passed 13 of 13 items, ``make
check-views-bad`` failed the edited arc as it must (-50.00 ps at ``link_rx_valid``), and
``make clock-pins`` and ``make picture-final`` wrote the integration notes' tables and the
README's picture from this database. ``make xcheck-netlist`` runs on the synthesized netlist,
which is run 30's, and passed in CI.

``make ci`` from an empty build folder on a clean worktree of ``9db5469`` passed (exit 0):
the floorplan check read 53.89% and passed, ``signoff run --early`` on the placed database
passed, and so did sign-off's lock, design, bench, coverage and mutants checks and the
four-state checks on the RTL and the synthesized netlist.
