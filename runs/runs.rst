Runs
====

One row per flow run that decided something. Slack is the worst setup slack per clock in ps
(core, bus, link) at the slow corner with ideal clocks and placement-estimated wires, until
the clock tree exists, and on extracted parasitics once the layout is routed. Hold is not repaired before the clock tree. Overflow and DRC count
need global and detailed routing and are blank until then. Area is standard cells plus
macros from synthesis.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS core / bus / link
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - area (um2)
   * - 01
     - ed0dee2
     - placement and setup repair
     - +14.8 / +157.7 / +117.2
     - 0
     - not repaired
     -
     -
     - 69,181 (8 engines)
     - 24,559
   * - 02
     - 662716a
     - placement and setup repair
     - +21.4 / +218.4 / +161.3
     - 0
     - not repaired
     -
     -
     - 58,069 (4 engines)
     - 22,884
   * - 03
     - 8cfcfe4
     - placement and setup repair
     - +5.7 / +238.1 / +118.4
     - 0
     - not repaired
     -
     -
     - 64,487 (4 engines)
     - 23,749
   * - 04
     - 662716a
     - clock tree; detailed routing stopped (DRT-0255)
     - -25.6 / +61 / +54 (SS, after tree)
     - -434
     - -54.2 at FF, 5 endpoints
     - 0
     -
     - 80,006 after hold repair
     - 22,884 (synthesis)
   * - 05
     - 8cfcfe4
     - clock tree; detailed routing stopped (DRT-0255)
     - -117.0 / +55.4 / +106.8 (SS, after tree)
     - -2,217
     - -270.8 at SS, -208.0 at FF
     - 0
     -
     - not recorded
     - 23,749 (synthesis)
   * - 06
     - 7466ebd
     - GDS and a whole sign-off run (fails rtl, structure, ir, slack, clocks, electrical)
     - -52.9 / +104.2 / +102.6 (SS, routed)
     - -3,531
     - -71.7 at FF (2,393 endpoints), -117.6 in shift at SS
     - 0
     - 0 (router); sign-off drc passes
     - 69,608 placed (64,764 synthesis)
     - 23,757
   * - 07
     - c848fb9
     - GDS and a whole sign-off run (fails rtl, ir, slack, clocks, electrical); ECO stopped
     - -43.8 / +171.3 / +207.1 (SS, routed)
     - -669
     - -132.8 at FF (4,079 endpoints), -78.0 at TT
     - 0
     - 0 (router); sign-off drc passes
     - 83,293 placed (64,764 synthesis)
     - 23,757
   * - 08
     - 6756485
     - placement and setup repair, frozen RTL in the frozen outline (fresh-clone CI run, 21 minutes)
     - +1.8 / +208.7 / +117.8
     - 0
     - not repaired
     -
     -
     - 64,470 (synthesis)
     - 23,757
   * - 09
     - 7ad8370
     - clock tree; setup repair at global route stopped (GRT-0228)
     - -575.5 / -194.9 / +151.1 (SS, global route, before repair)
     - -41,065
     - -193.7 at FF after the tree (15,771 buffers, RSZ-0064); TT and SS clean
     - 0
     -
     - 64,470 (synthesis)
     - 23,757
   * - 10
     - 87f430d (RTL), 65e46a0 (flow)
     - GDS and sign-off of the layout (fails slack, ir, clocks, gatesim; open rtl, electrical)
     - -107.7 core (SS, routed; 182 endpoints)
     - -1,683
     - -145.8 at FF (1,428 endpoints), -156.7 in shift at FF
     - 0
     - 0 (router); sign-off drc passes
     - 83,200 placed (64,734 synthesis)
     - 23,762
   * - 11
     - a28d922 (flow), b7123c6 (RTL)
     - detailed routing, 0 violations; database lost in the route stage's last report
     - +8.8 / +159.4 / +200.2 (SS, global route after repair)
     - 0
     - 0 at SS after global-route repair; 3,629 buffers at FF, 1,795 in shift
     - 0
     - 0 (router)
     - 64,544 (synthesis)
     - 23,764
   * - 12
     - 8f847f2 (flow), b7123c6 (RTL)
     - GDS and a whole sign-off run (fails slack; open rtl, electrical; ir and clocks fail only on old pending rows)
     - -2.5 core (SS, routed; 6 endpoints), bus and link met
     - -10
     - -25.4 at SS, -15.9 at FF (18 endpoints), -9.0 in shift at FF (40)
     - 0
     - 0 (router); sign-off drc passes
     - 73,796 placed (64,544 synthesis)
     - 23,764
   * - 13
     - 660f7f0 (flow), b7123c6 (RTL)
     - GDS and a whole sign-off run (25 checks pass; rtl, slack, electrical open under their pending rows)
     - -11.7 core (SS, routed; 2 endpoints), bus and link met
     - -12
     - -4.7 at SS, -13.6 at FF (13 endpoints), -7.5 in shift at FF (22)
     - 0
     - 0 (router); sign-off drc passes
     - 74,013 placed (64,544 synthesis)
     - 23,764
   * - 14
     - 54c3d11 (flow to route), 18001c4 (ECO), 16af825 (RTL)
     - first working ECO, GDS and a whole sign-off run (25 checks pass; slack and rtl open, electrical fails on a pending row nothing fails under)
     - -11.1 core (SS, routed; 30 endpoints), bus and link met
     - -116
     - +21.5 at SS, -7.5 at FF (2 endpoints) in func; -31.2 / -13.2 / -19.0 in shift (3 / 5 / 452)
     - 0
     - 0 (router); sign-off drc passes
     - 72,848 placed (64,169 synthesis)
     - 23,726
   * - 15
     - 74d14a0 (synthesis), 3048c85 (ECO), 3d43bfd (finish), 16af825 (RTL)
     - five ECO stages with one detailed route, GDS and a whole sign-off run (26 checks pass; setup and rtl open)
     - -27.7 core (SS, routed; 1 endpoint), bus and link met
     - -28
     - +23.2 at SS, +4.4 at FF, in func and in shift
     - 0
     - 0 (router); sign-off drc passes
     - 75,575 placed (64,929 synthesis)
     - 23,830
   * - 16
     - d349ae3 (ECO), from run 15's routed database
     - ECO with the placement estimate for unrouted nets, GDS; sign-off of slack, electrical and clocks only
     - -19.8 core (SS, routed; 1 endpoint), bus and link met
     - -20
     - met in func and shift at every corner (sign-off slack)
     - 0
     - 0 (router)
     - 
     - 23,830
   * - 17
     - 9c019e7 (flow), 16af825 (RTL)
     - GDS and a whole sign-off run (26 checks pass; slack fails on hold in shift, electrical on one net's slew)
     - +11.4 core (SS, routed), bus and link met
     - 0
     - -0.8 at SS and -3.2 at FF in shift (1 and 29 endpoints); func met
     - 0
     - 0 (router); sign-off drc passes
     - 74,667 placed (65,532 synthesis)
     - 23,965
   * - 18
     - 66fdbbd (route stage), from run 17's tree-stage database
     - ECO stages; stopped, every database equal to run 17's
     - as run 17
     -
     -
     - 0
     - 0 (router)
     -
     - 23,965
   * - 19
     - 67769d9 (flow), run 17's synthesis to scan, 16af825 (RTL)
     - GDS and a whole sign-off run (SIGNOFF PASS, 28 checks pass)
     - +9.9 core (SS, routed), bus and link met
     - 0
     - +30.1 / +16.7 / +5.8 in func, +30.1 / +16.7 / +2.9 in shift (SS / TT / FF)
     - 0
     - 0 (router); sign-off drc passes
     - 78,873 placed (65,532 synthesis)
     - 23,965
   * - 20
     - 084be4b (flow through routing, clean checkout), 1c9594c (ECO onward), 16af825 (RTL)
     - GDS and a whole sign-off run (SIGNOFF PASS, 28 checks pass); every own check passes
     - +6.0 core (SS, routed), bus and link met
     - 0
     - +29.8 / +16.7 / +5.0 in func, +29.8 / +16.7 / +3.5 in shift (SS / TT / FF)
     - 0
     - 0 (router); sign-off drc passes
     - 78,006 placed (65,532 synthesis)
     - 23,965
   * - 21
     - ad5c185 (clean checkout, flow of 1c9594c), 16af825 (RTL); release 1.0 at 87a43a9
     - GDS, sign-off (SIGNOFF PASS, 28 checks pass), own checks pass; ``--release`` passes (29 checks)
     - as run 20 (every database the same)
     - 0
     - as run 20
     - 0
     - 0 (router); sign-off drc passes
     - 78,006 placed (65,532 synthesis)
     - 23,965
   * - 22
     - 2840300 (ECO stage and patch) on run 21's final database
     - release 1.1's ECO routed (3 cells, 20 nets), finish, GDS; SIGNOFF PASS (29 checks, recorded); own checks pass; ``--release`` passes at 370463a (30 checks)
     - +6.0 core (SS, routed), bus and link met (+256.8 into ``link_rx_ready``)
     - 0
     - as run 20
     - 0
     - 0 (router); sign-off drc passes
     - 78,009 placed (65,643 synthesis of the patched RTL)
     - 23,967 (patched RTL's synthesis)
   * - 23
     - 83b40f0 (clean checkout, ``make signoff-eco``)
     - stopped in the ECO's GDS step; every database through ``build/eco/final.odb`` byte for byte run 21's and run 22's; no sign-off run
     - as run 22
     - 0
     - as run 22
     - 0
     - 0 (router)
     - 78,009 placed
     - 23,967
   * - 24
     - dfb425d (empty build folder; RTL of release 1.1 with the receive hold in ``rtl/``), swap stage of 94c257c copied in after its crash
     - GDS, sign-off (SIGNOFF FAIL: 28 pass, electrical fails on 2 SE pins at 0.3204 ns against 0.32); own checks: 2 of 66 clock items fail (``clk_core`` insertion 352.0 ps)
     - +12.6 core (SS, routed), bus and link met
     - 0
     - +3.6 (FF, shift)
     - 0
     - 0 (router); sign-off drc passes
     - 77,153 placed (65,643 synthesis)
     - 23,967
   * - 25
     - 9643394 (empty build folder) through placement, 77a90c2 from the tree stage on; ECO database taken on by hand past one violation
     - GDS, sign-off (SIGNOFF FAIL: 27 pass, routing fails on 1 M2 spacing marker at a pool SRAM); own checks: 4 of 78 clock items fail (bus and core crossings 89.2 / 85.9 ps), scan, divider and cells pass
     - +10.3 core (SS, routed), bus and link met
     - 0
     - +4.4 (FF, func)
     - 0
     - 1 (router); sign-off drc passes
     - 80,660 placed (68,116 synthesis)
     - 24,294
   * - 26
     - 61f966b (empty build folder) through the route, 3a1ca45 from the ECO stages on; the same files through the route
     - GDS, sign-off (SIGNOFF PASS with ``--release``, after the record run failed only on a pending row that nothing failed under); own checks pass (crossings 72.8 / 70.1 ps); hand-off views rebuilt and checked
     - +9.8 core (SS, routed), bus and link met
     - 0
     - +4.1 (FF, shift)
     - 0
     - 0 (router); sign-off drc passes
     - 81,497 placed (68,116 synthesis)
     - 24,294
   * - 27
     - 124b908 (release 1.3's RTL before the allotment count mend)
     - the route stage; stopped when the allotment count mend landed, so its figures are not used
     -
     -
     -
     -
     -
     - 69,655 synthesis
     -
   * - 28
     - b81163e (release 1.3's RTL with the port close set by the divider clear)
     - the route stage; stopped after the hold stages put three hold buffers in front of the link clock mux (``clk_link`` 403.8 to 415.2 ps at SS), run 29 record
     - +20.1 core (SS, tree stage), bus and link met
     - 0
     - +18.6 (SS, tree stage)
     -
     -
     - 70,031 synthesis
     -
   * - 29
     - ee791ac (empty build folder) through the Vt swaps, 4699ade for the sixth ECO stage and the finish
     - GDS, sign-off (a record run SIGNOFF PASS, 28 checks, then SIGNOFF PASS with ``--release``, 29 checks); own checks pass (crossings 71.2 / 70.4 ps); hand-off views rebuilt and checked
     - +7.3 core (SS, routed), bus and link met
     - 0
     - +7.1 (FF, shift)
     - 0
     - 0 (router); sign-off drc passes
     - 81,632 placed (69,906 synthesis)
     - 24,510
   * - 30
     - 44985a1 (empty build folder)
     - GDS, sign-off (a record run SIGNOFF PASS, 28 checks, then SIGNOFF PASS with ``--release``, 29 checks); own checks fail on the core's insertion (360.6 ps against 350), the others pass; hand-off views rebuilt and checked
     - +7.3 core (SS, routed), bus and link met
     - 0
     - +9.7 (FF, func)
     - 0
     - 0 (router); sign-off drc passes
     - 85,863 placed (73,421 synthesis)
     - 28,306 (final, macros included)
   * - 31
     - 9db5469 (release 1.4's RTL, floorplan without ABC's buffers; synthesis of run 30)
     - GDS, sign-off (a record run SIGNOFF PASS, 28 checks, then SIGNOFF PASS with ``--release``, 29 checks); own checks fail on the core's insertion (357.3 ps against 350), the others pass; hand-off views rebuilt and checked; ``make ci`` passes (floorplan 53.89%)
     - +7.0 core (SS, routed), bus and link met
     - 0
     - +5.3 (FF, func and shift)
     - 0
     - 0 (router); sign-off drc passes
     - 86,735 placed (73,421 synthesis)
     - 28,403 (final, macros included)
