Run 26: release 1.2, with the routed clock balance
==================================================

Release 1.2 is laid out again from its RTL, with the two flow fixes that run 25's misses asked
for. The run started from an empty build folder on the main checkout at commit ``61f966b``
plus the ECO fixes below, on 8 threads pinned to cores 0 to 7:

.. code-block:: sh

   make route THREADS=8
   make signoff THREADS=8 SIGNOFF_FLAGS=--record

The stages through the route read the same files at ``61f966b`` and at ``3a1ca45`` (the ECO
fixes change only the ECO stages' scripts and their list in ``flow/flow.mk``), and the ECO
stages on ran at ``3a1ca45``, so a ``make signoff`` of that commit from an empty folder builds
this layout. Commit ``ce27e42`` then changed only a comment of the tree stage's script, so a
``make`` in this run's folder at a later commit runs again from the tree stage (the stamps
compare contents) and, the flow being deterministic, gives the same layout; that was not run.
Synthesis (68,135 cells), the floorplan (53.22%), the tree stage's clock report
and the route came out as run 25's: the flow is deterministic at a pinned thread count.

The fixes
---------

Both were judged on run 25's final database and extraction before this run reached them.

Trunk repeaters (no change). The bus trunk, 205 um from the root to the tree's center, has no
repeater: the tree stage's count divides two integers, so 1.7 spans round down to one and the
code's "round" never rounds up. With the division made real the trunk took one BUFx24, and on
a copy of run 25's placement the bus tree's bottom nodes came out 1.4 ps later (342.4 to
372.7 ps against 341.0 to 371.4), so the count was left as it is.

Routed clock balance (``flow/scripts/eco_clock.tcl``, commit ``3a1ca45``). Detailed routing
had spread both trees about twice as wide as the tree stage's estimate (run 25: core
310.8-327.4 ps at the tree stage and 305.5-341.5 ps routed, bus 362.2-382.1 and
367.6-400.9 ps). The first ECO stage now walks the data paths between the bus and core trees,
as the clock check does, and holds each core register or SRAM to at most 70 ps before its
latest bus partner: a core leaf driver whose registers are earlier takes a slower Vt (itself,
then the balance buffers that feed it alone), and a leaf still early then takes a BUFx4f delay
buffer; no step takes a leaf past 344 ps. Trials on run 25's final database:

.. list-table::
   :header-rows: 1

   * - trial on run 25's final database
     - core registers (ps)
     - worst crossing left (ps)
     - setup at SS (ps)
   * - none (run 25 as signed off)
     - 305.5 to 341.5
     - 89.2
     - +10.3
   * - every early leaf by Vt, to the 90th percentile of the leaves
     - 313.1 to 341.5
     - not computed
     - -18.0
   * - crossing leaves by Vt
     - 305.5 to 341.5
     - 79.5
     - -3.1
   * - crossing leaves by Vt, then delay buffers
     - 305.5 to 341.5
     - 72.7
     - -3.8

In the first trial the arrivals were read without a timing update between rounds, which
overshot (core mean 332.6 ps); the version above times again after each round.

The ECO's route fix (``flow/scripts/eco_route_fix.tcl``, commit ``3741626``) keeps a 0.2 um
strip along an SRAM's edges clear on the layer of a violation against that SRAM while the
violation's nets are routed again, and takes the strip out before the database is written. On
run 25's final database the marker's net routed clean in one fix route (7.6 minutes, no
violation, no obstruction left in the database).

ECO
---

The first stage's clock balance found 1,753 crossing pins on 343 leaf drivers, 157 of them
early by up to 19.3 ps; 309 Vt steps and 54 delay buffers (three with their leaf's Vt taken
back) left the worst 2.8 ps short of the 70 ps aim. Setup at SS read -1.3 ps before the stage,
-3.7 ps after the balance and +10.6 ps after the stage's repair. The later stages added 3,891
hold buffers at FF in func (run 25: 3,659), 1,788 at FF in shift (1,227) and 5 at SS in shift;
the later core leaves ask for more hold on the paths into them.

The last stage's detailed route stopped three times on pins without an access point
(DRT-1231 on ``u_packet_engine.header[6]``'s SI pin, ``bus_req_context[353]``'s D pin and
``u_context_pipe.u_pages.record_page[7]``'s SI pin, the last two as in run 25), about 10
minutes each, and the fourth attempt left one violation, the same as run 25's on the same net:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: inst:u_pool.u_bank4_low.u_ram net:net13374
   	bbox = (150.9640, 53.8020) - (150.9790, 53.8200) on Layer M2

The fix route took ``net13374``'s wires out, kept M2 clear within 0.2 um of
``u_bank4_low``'s edges and routed it again: 0 violations (``reports/5_eco.rpt``,
``logs/5_eco_fix0.log``). Setup after the ECO read +9.8 ps at SS; the swap stage found no
failing endpoint and swapped nothing. The ECO stage took 4,771 s, most of it in the four
routes.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` gave SIGNOFF FAIL on one item only:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 1269 s
           fail pending/rules/Metal_Spacing/M2: nothing fails under the pending row vhub:routing:rules/Metal_Spacing/M2: remove the row
   SIGNOFF FAIL vhub (not signed off): 27 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record

so the layout has no routing marker left, and the row was removed with the two rows of the
clock check, which passed (below). ``--record`` wrote the run's figures into
``runs/signoff.csv``. Then, with ``signoff/pending`` gone:

.. code-block:: sh

   signoff run signoff/vhub.toml --release

gave, in 1,455 s on cores 0 to 7:

.. code-block:: text

   PASS  routing      5 of 5 items passed, 1297 s
   PASS  drc          3 of 3 items passed, 1343 s
   PASS  mutants      2 of 2 items passed, 1455 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS vhub: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed: bench (16 of 16), coverage (98.53% of lines, 98.25% of branches),
mutants (29 of 30, 16 of 20 control), gate-level simulation (24 of 24), equivalence, the RTL
check, crossings, the KLayout DRC deck, LVS, routing, the grid and IR drop, slack in every mode
and corner, electrical, clocks and the record against ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure (sign-off, run 26)
     - run 25
     - run 26
   * - setup slack, func, SS / TT / FF (SS and FF are estimates)
     - +10.3 / +248.2 / +342.7 ps
     - +9.8 / +261.4 / +339.3 ps
   * - setup slack, shift, SS / TT / FF
     - +323.4 / +370.5 / +394.3 ps
     - +323.4 / +370.5 / +394.3 ps
   * - hold slack, func, SS / TT / FF (SS and FF are estimates)
     - +25.2 / +12.2 / +4.4 ps
     - +24.5 / +16.5 / +4.6 ps
   * - hold slack, shift, SS / TT / FF
     - +25.2 / +12.2 / +5.7 ps
     - +24.5 / +16.5 / +4.1 ps
   * - worst slew (SS), clock pin slew (TT)
     - 0.2724 ns, 28.9 ps
     - 0.2772 ns, 30.3 ps
   * - static IR drop, VDD / VSS
     - 1.14% / 1.32%
     - 1.14% / 1.32%
   * - power at TT, workload
     - 119.3 mW
     - 119.4 mW
   * - cells: synthesis / placed; utilization
     - 68,116 / 80,660; 57.03%
     - 68,116 / 81,497; 57.16%
   * - router violations
     - 1
     - 0

Own checks
----------

``make own-checks`` passed: scan shift through all eight chains, the divider check (0 of
4,424 cases failed), ``make check-cells`` (SLVT 9.57%, utilization 56.61% of the core by its
own count) and ``make check-clocks``, 0 of 78 items failing:

.. code-block:: text

   CHECK func  slow insertion  "clk_core, mean 322.1"                        346.6    350 PASS
   CHECK func  slow insertion  "clk_bus, mean 381.8"                         400.8    420 PASS
   CHECK func  slow crossing   "clk_bus->clk_core, 54071 pairs"               72.8     80 PASS
   CHECK func  slow crossing   "clk_core->clk_bus gates, 938 pairs"           51.1     80 PASS
   CHECK func  slow crossing   "clk_core->clk_bus, 6106 pairs"                70.1     80 PASS
   CHECK func  slow crossing   "clk_link->clk_core, 1822 pairs"               38.9     80 PASS
   CHECK shift slow crossing   "clk_bus->clk_core, 54071 pairs"               68.6     80 PASS
   CHECK shift slow crossing   "clk_core->clk_bus, 6106 pairs"                65.9     80 PASS
   clock check: 0 of 78 items fail

The core's latest sink is now the clock pin of ``u_context_pipe.g_slot[1].u_descriptor_ram``
at 346.6 ps (SRAM clock pins 293.6 to 346.6 ps), past the balance's 344 ps aim by 2.6 ps: the
stage timed its delay buffers' two new nets without wires, and the route added their delay.
The core registers stay at 305.3 to 341.4 ps.

Hand-off
--------

``make handoff`` wrote the views from this run's final database, ``make check-views`` passed
all 13 items (81,516 and 732,627 instances linked, port slack within 0.01 ps of the database)
and ``make check-views-bad`` failed on the edited arc, as it must. ``make clock-pins
CLOCK_PINS_RUN="run 26"`` wrote the clock pin tables of the integration notes, and ``make
picture-final`` the layout picture of the README.
