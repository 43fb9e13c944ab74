Run 30: release 1.4
===================

Release 1.4 mends one fault of release 1.3 in its RTL. The packet engine kept a packet that an
IN ACK or an endpoint disable frees while a data packet of it waits in a release queue of four
entries, with no limit on what entered it. Six IN endpoints disabled behind a held link, or
five packets acknowledged while their second copies were queued, put a fifth packet there,
which overwrote the oldest: the bench's new review-run cases stop release 1.3 at

.. code-block:: text

   %Error: vhub_packet_engine.sv:1213: Assertion failed in vhub_tb.dut.u_packet_engine: packet engine: release queue overflow

and, run past the assertions, on pages freed twice (``pool: free of page 111, which is free``),
data packets and DRAM writes with other packets' bytes, and 15 IN packets where the shares
hold 16. Commit ``44985a1`` replaces the queue with a 24-entry table whose entries wait only
for data packets of their own pages, with allotment counts joining the entry of the packet
that holds the allotment; the units document derives the bound.

The run started from an empty build folder on the main checkout at commit ``44985a1``, on 8
threads pinned to cores 7 to 14, with the flow of release 1.3 (``make final``). The commits
after it change only benches and documents.

Flow
----

Synthesis gave 73,421 cells (release 1.3: 69,906; the release table adds about 3,500), and
the tree stage's trees came out as run 29's within a few ps:

.. list-table::
   :header-rows: 1

   * - tree stage, SS (ps)
     - run 30
     - run 29
   * - ``clk_core`` registers
     - 309.1 to 326.4
     - 310.4 to 327.1
   * - ``clk_bus`` registers
     - 358.8 to 380.2
     - 365.9 to 385.6
   * - ``clk_link`` registers
     - 311.3 to 323.8
     - 313.4 to 326.4

Global routing had no overflow, and detailed routing left 0 violations (1,679 s). On the
routed extraction the first ECO stage's balance found the latest core sink at 360.5 ps and no
core driver early against the bus tree, so it changed nothing. The fifth ECO stage's detailed
route stopped three times on pins without an access point (DRT-1231 on
``u_context_pipe.deferred_two[73]``'s SE pin and two others) and then left 0 violations
(3,765 s); setup read -30.4 ps after it, and the Vt swaps brought it to +7.3 ps. The sixth
stage (hold at FF in shift) found +0.8 ps, added 168 cells and stopped twice in its route
(1,775 s).

Sign-off
--------

On the final database of ``44985a1``:

.. code-block:: sh

   signoff run signoff/vhub.toml --record -j 7
   signoff run signoff/vhub.toml --release -j 14

The first wrote the run's figures into ``runs/signoff.csv`` and gave ``SIGNOFF PASS vhub: 28
passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``. A release run
started beside it, before the record was written, failed only its record check on the old
figures (synthesis cells 73,421 recorded as 69,906, and cell area, timed endpoints and wire
length), and the release run after the record gave ``SIGNOFF PASS vhub: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults`` (about 25 minutes on 14 cores), its record check passing on
19 of 19 items.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - run 30
     - run 29
   * - setup slack at SS / TT / FF, func (ps)
     - +7.3 / +261.3 / +323.3
     - +7.3 / +254.3 / +337.2
   * - hold slack at SS / TT / FF, shift (ps)
     - +21.3 / +16.3 / +10.0
     - +26.6 / +16.5 / +7.1
   * - hold slack at FF, func (ps)
     - +9.7
     - +7.8
   * - IR drop VDD / VSS
     - 1.15% / 1.30%
     - 1.16% / 1.28%
   * - power at TT, workload (mW)
     - 120.4
     - 118.9
   * - cells, synthesis / placed
     - 73,421 / 85,863
     - 69,906 / 81,632
   * - coverage, lines / branches
     - 98.40% / 98.27%
     - 98.39% / 98.26%
   * - mutants caught, all / control
     - 29 of 30 / 16 of 20
     - 29 of 30 / 16 of 20

A first sign-off of the bench checks on this RTL (``--only lock,design,bench,mutants,coverage``)
left ``release_joins[1]`` stuck at 0 among the survivors; the review run's case of two
settings' allotments, written after it, catches it, and the release runs no longer list it.

Own checks
----------

``make own-checks`` fails on the core clock's insertion and passes the rest: scan shift
through 8 chains, 0 of 4,424 divider cases, SLVT 10.27% and utilization 58.21%. The clock
check fails 2 of 78 items:

.. code-block:: text

   CHECK func  slow insertion  "clk_core, mean 329.3"                        360.6    350 FAIL
   CHECK shift slow insertion  "clk_core, mean 327.8"                        359.1    350 FAIL

The latest sink is ``u_pool.bank_row[20]``. Bus and link insertion (376.2 / 307.6 ps), skew
within each domain (at most 45.8 ps) and the crossings (bus to core 54.4 ps, core to bus
56.0 ps, clock-gate enables 38.0 ps) pass. The core's latest sink was 326.4 ps at the tree
stage and 360.5 ps on the routed extraction, about 34 ps later, where run 29 moved 16 ps. The pool's register block was placed in the north-east corner in
this run (layout picture); why routing made this branch later was not examined, and no repair
was tried in this run. ``make
handoff check-views`` wrote the views and passed 13 of 13 items, ``make xcheck-netlist`` passed
on the synthesized netlist, and ``make clock-pins`` and ``make picture-final`` wrote the
integration notes' tables and the README's picture from this database.

``make ci`` from an empty build folder on a clean worktree of ``fd5cded`` failed in about 20
minutes on the floorplan check, the only part that failed:

.. code-block:: text

   FAIL utilization at the floorplan 54.86% is outside 50.0 54.0

The release table's cells raise the floorplan's utilization in the frozen outline from run
29's 53.71% past the check's upper bound. Sign-off's lock, design, bench, coverage and
mutants checks, ``make xcheck`` and ``make xcheck-powerup`` passed in the same run.
