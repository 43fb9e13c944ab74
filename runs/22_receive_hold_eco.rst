Run 22: the receive hold, a functional ECO on release 1.0
=========================================================

The review run's late-disposition case failed on the 1.0 RTL. With port P busy and bus
requesters holding context locks, a 600-byte packet on context 2 got its disposition 31 core
cycles after its header, and the RX path's payload FIFO refused its eighth word:

.. code-block:: text

   [67245000] %Error: vhub_rx_path.sv:423: Assertion failed in vhub_tb.dut.u_rx_path: rx path: payload FIFO overflow
   BENCH FAIL at 67529.5 ns: key 2, request 00003c1050000028: OUT packet of 600 bytes without error answered with ACK with retry, expected a plain ACK

The second line is from a build without assertions, and sign-off's gate-level runs of the 1.0
netlists fail on it in the same way. The units document (Receive path) traces the wait: four
port P operations ahead of the header, one of them waiting 8 cycles on the fetcher's lock, and
its own read waiting 6 cycles on an engine's lock.

Fix
---

A disposition that late cannot be ruled out (eleven operations ahead and locks of up to 22
core cycles), so release 1.1 stops the link instead of losing the word. The RX path raises
``rx_hold`` while its payload FIFO holds six words or the packet engine's header FIFO is full,
and the link port loads ``link_rx_ready`` with ``~quiesce_next & ~rx_hold``. The ready register
falls one link edge after the hold is seen, so one more word can arrive. Six words leave room
for it and for the packet's last entry, and a header needs two words. The patch is
``eco/rx_hold.patch``; with it all twelve bench runs pass and the review run holds the link for
2 link cycles at 67.244 us.

The ECO is ``make eco-layout`` on run 21's final database (``flow/scripts/eco_function.tcl``).
Yosys maps the new next-state logic of the ready register (``eco/rx_hold_logic.v``) to three
LVT cells, which take the register's old D net and the inverted outputs of both FIFO counters.
The stage takes the fill out, places the cells at the middle of the pins that they connect,
legalizes them with every other cell locked, takes the wires of the 21 nets on them and their
row neighbors, and routes those again.

.. code-block:: text

   cells_added 3
   cell eco_rx_hold2 NAND2x1_ASAP7_75t_L at 24.462 98.280 um
   cell eco_rx_hold3 OA211x2_ASAP7_75t_L at 25.542 98.010 um
   cell eco_rx_hold4 OA21x2_ASAP7_75t_L at 25.542 98.280 um
   nets_routed_again 21
   route_stop 0 pool_rd_data\[5\]$_DFF_P_/SE net net295_tree0_437_net0
   detailed_route_violations 0

The first detailed route stopped after 3 minutes on a scan enable pin without an access point
(DRT-1231, as in 1.0's ECO stages), and the second, with that net out as well, ended with no
violation after 8 minutes. The stage took 19.5 minutes and 1.0's finish stage, run on the ECO's
folder, 4.8 minutes.

Sign-off
--------

``make signoff-eco`` on run 21's build, without ``--record``, failed only on the record, which
has no row for a new configuration. ``signoff run signoff/vhub_eco.toml -j 6 --record`` on the
same build then passed and wrote the row:

.. code-block:: text

   SIGNOFF FAIL vhub_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
   error run: runs/signoff.csv has no row for vhub_eco: run once with --record, and commit it

   SIGNOFF PASS vhub_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The recorded run started on commit ``8fb6a3e``. The reset_link run's quiet link reset (commit
``2fdeadc``) came into the checkout while it ran, after its bench, coverage and design checks
and before its gate-level and mutant checks, so those may have built the extended bench. The
release run below was made on one commit throughout.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (run 20)
     - 1.1 (run 22)
   * - setup, func, SS
     - +6.0 ps
     - +6.0 ps
   * - hold, func and shift, FF
     - +5.0 / +3.5 ps
     - +5.0 / +3.5 ps
   * - worst setup of ``clk_link``, SS (finish stage's report)
     - 320.7 ps, into the link port's skid buffer
     - 256.8 ps, into ``link_rx_ready`` through the new cells
   * - frozen: pins, pin order, outline, clock tree, placement
     - not applicable
     - 0 changes each
   * - cells added, removed, moved; nets routed again
     - not applicable
     - 3, 0, 0; 20
   * - IR drop VDD / VSS
     - 1.15% / 1.19%
     - 1.15% / 1.19%
   * - power at TT, workload
     - 118.2 mW
     - 118.2 mW
   * - coverage, lines / branches
     - 98.67% / 98.33%
     - 98.79% / 98.41%
   * - mutants caught, all / control
     - 29 of 30 / 16 of 20
     - 28 of 30 / 16 of 20
   * - equivalence with the patched RTL's synthesis
     - not applicable
     - 13,805 of 13,805 registers, 400 of 400 outputs

The new survivor is ``header_needs_payload`` stuck at 1 in the RX path. The reset_link run
now catches it with a link reset on a quiet link after three transaction packets, and sign-off's
mutant check on 1.1 then catches 29 of 30 and 16 of 20 (testbench document, Mutants).

``make own-checks-eco`` passed on the ECO's final database: scan shift through all eight
chains, the divider check (0 of 4,424 cases fail), ``make check-clocks`` (0 of 66 items fail)
and ``make check-cells`` (SLVT 9.55%, utilization 55.74%, outline unchanged). Every clock item
reads as on 1.0 except the core-to-link crossings, which gained the 6 pairs from the FIFO
counters to ``link_rx_ready`` (308 to 314 pairs) and, at FF in func, went from 12.9 to 14.7 ps
of skew (limit 80).

The 1.0 configuration now fails its bench on the review run, and with it the gate-level
runs, coverage and mutants (each fails because one run does not pass). These items stand in
``signoff/pending`` under ``vhub:`` with release 1.1 as the fix.

Release 1.1
-----------

``signoff run signoff/vhub_eco.toml -j 4 --release`` on run 22's build, at commit ``370463a``
(the commits after it while it ran changed only the README and the run records), took 60
minutes beside other runs:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS vhub_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its mutant check left five survivors (29 of 30, 16 of 20 control), the five of the testbench
document's table. ``make ci`` on commit ``beebead``, which differs from ``370463a`` only in the README and the
run records, exited 0 from an empty build folder in 26 minutes on a loaded machine (placement
933 s, against 589 s alone).

