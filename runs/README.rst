Runs
====

One row per level of every run that decided something. Slack is at the SS
corner with 5% OCV, 10% on the memories, 32 ps setup uncertainty and
estimated parasitics, in ps. Area is the placed design area with macros, in
um2. A dash means that the run did not reach the stage that gives the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - r1
     - ``c629cfb``
     - ``upw_group``
     - detailed placement
     - +4.7
     - 0
     - not timed
     - not routed
     - not run
     - 8,332
     - ``r1_placement.rst``
   * - r1
     - ``c629cfb``
     - ``upw_packetizer``
     - detailed placement
     - +46.9
     - 0
     - not timed
     - not routed
     - not run
     - 6,936
     - ``r1_placement.rst``
   * - r1
     - ``c629cfb``
     - ``upw_top``
     - detailed placement
     - +20.7
     - 0
     - not timed
     - not routed
     - not run
     - 77,967
     - ``r1_placement.rst``

   * - r2
     - ``c629cfb``
     - ``upw_group``
     - global route, detailed route stopped
     - -5.4
     - -15.3
     - +6.9 (FF)
     - 0
     - 1,405 router violations when stopped
     - 8,819
     - ``r2_route.rst``
   * - r2
     - ``c629cfb``
     - ``upw_packetizer``
     - global route, detailed route stopped
     - -10.9
     - -81.3
     - +2.1 (FF)
     - 0
     - 17,612 router violations when stopped
     - 8,031
     - ``r2_route.rst``
   * - r3
     - ``cbf457b``
     - ``upw_group``
     - global route
     - -4.1
     - 0
     - -1.0 (FF)
     - 0
     - not routed
     - 8,643
     - ``r3_first_pass.rst``
   * - r3
     - ``72dc697``
     - ``upw_group``
     - detailed route, extracted
     - +30.0
     - 0
     - -21.8 (SS), from ``scan_en``
     - 0
     - 3 router violations
     - 8,643 at global route
     - ``r3_first_pass.rst``
   * - r3
     - ``4e508cb``
     - ``upw_packetizer``
     - detailed route stopped, pins on straps
     - -9.3
     - -118.3
     - -3.0 (FF)
     - 0
     - 50 router violations when stopped
     - 7,672
     - ``r3_first_pass.rst``
   * - r3
     - ``cbf457b``
     - ``upw_packetizer``
     - global route, pins off the straps
     - -22.9
     - -218.6
     - -4.7 (FF)
     - 0
     - not routed
     - 7,685
     - ``r3_first_pass.rst``
   * - r4
     - ``7b11086``
     - ``upw_group``
     - GDS and whole sign-off, sign-off figures
     - +27.4
     - 0
     - +2.1 (FF)
     - 0
     - 0 router violations, sign-off DRC passes
     - 8,611 at global route
     - ``r4_signoff.rst``
   * - r4
     - ``c8b5f54``
     - ``upw_packetizer``
     - GDS and whole sign-off, sign-off figures
     - +8.0
     - 0
     - -17.5 (FF)
     - 0
     - 0 router violations, sign-off DRC passes
     - 7,654 at global route
     - ``r4_signoff.rst``
   * - r4
     - ``c8b5f54``
     - ``upw_top``
     - GDS and whole sign-off, sign-off figures with the partitions' views
     - +302.3 functional, -4,070 shift
     - 0 functional, -20,190 shift
     - -4.5 (FF)
     - 0
     - 15 router violations, 2 of them shorts
     - 78,271 at global route
     - ``r4_signoff.rst``
   * - r5
     - ``18535dd``
     - ``upw_group``
     - GDS and whole sign-off, sign-off figures
     - +3.6
     - 0
     - +1.9 (FF)
     - 0
     - 0 router violations, sign-off DRC passes
     - not recorded
     - ``r5_signoff.rst``
   * - r5
     - ``bd3a33b``
     - ``upw_packetizer``
     - detailed route, cut off by the machine's replacement
     - -10.0 at global route
     - not recorded
     - +3.0 (FF) at global route
     - 0
     - 2,669 router violations when cut off
     - not recorded
     - ``r5_signoff.rst``
   * - r6
     - ``38884c4``
     - ``upw_group``
     - GDS and whole sign-off from a clean clone, sign-off figures
     - +8.7
     - 0
     - +2.0 (FF)
     - 0
     - 0 router violations, sign-off DRC passes
     - 8,626 at global route
     - ``r6_release.rst``
   * - r6
     - ``38884c4``
     - ``upw_packetizer``
     - GDS and whole sign-off from a clean clone, sign-off figures
     - +0.6
     - 0
     - +1.9 (FF)
     - 0
     - 0 router violations, sign-off DRC passes
     - 7,666 at global route
     - ``r6_release.rst``
   * - r6
     - ``38884c4``
     - ``upw_top``
     - global route, stopped at the flow's slack floor
     - -122.4
     - not recorded
     - +3.0 (FF)
     - 0
     - not routed
     - 78,317 at global route
     - ``r6_release.rst``
   * - r6
     - ``0cb1765``
     - ``upw_top``
     - GDS and whole sign-off with the r6 partition views, sign-off figures
     - +6.8 functional, +889 shift
     - 0
     - -7.5 (FF)
     - 0
     - 10 router violations, 2 of them shorts; sign-off DRC passes
     - 78,322 at global route
     - ``r6_release.rst``
   * - r7
     - ``db3f865``
     - ``upw_group``
     - GDS from a clean clone, then whole sign-off by ``make signoff`` at ``16a9dc1``, sign-off figures
     - +7.3
     - 0
     - +2.1 (FF)
     - 0
     - 0 router violations, sign-off DRC passes
     - 8,625 at global route
     - ``r7_release.rst``
   * - r7
     - ``db3f865``
     - ``upw_packetizer``
     - GDS from a clean clone, then whole sign-off by ``make signoff`` at ``16a9dc1``, sign-off figures
     - +4.4
     - 0
     - +2.0 (FF)
     - 0
     - 0 router violations, sign-off DRC passes
     - 7,692 at global route
     - ``r7_release.rst``
   * - r7
     - ``16a9dc1``
     - ``upw_top``
     - GDS and whole sign-off by ``make signoff`` with the r7 partition views, sign-off figures
     - +11.7 functional, +879 shift
     - 0
     - +1.8 (FF)
     - 0
     - 0 router violations; sign-off DRC passes
     - 78,363 at global route
     - ``r7_release.rst``
   * - r7b
     - ``b9bec4c``
     - ``upw_top``
     - GDS from run r7's placement, again from the tree, and whole sign-off by hand, sign-off figures
     - +10.7 functional
     - 0
     - +2.0 (FF)
     - 0
     - 0 router violations; sign-off DRC passes
     - not recorded
     - ``r7_release.rst``
   * - r8
     - ``e3a1009``
     - ``upw_group``
     - GDS and whole sign-off by one ``make signoff`` from a clean clone, sign-off figures
     - +4.3
     - 0
     - +2.0 (FF)
     - 0
     - 0 router violations, sign-off DRC passes
     - 8,631 at global route
     - ``r8_release.rst``
   * - r8
     - ``e3a1009``
     - ``upw_packetizer``
     - GDS and whole sign-off by one ``make signoff`` from a clean clone, sign-off figures
     - +4.4
     - 0
     - +2.0 (FF)
     - 0
     - 0 router violations, sign-off DRC passes
     - 7,692 at global route
     - ``r8_release.rst``
   * - r8
     - ``e3a1009``
     - ``upw_top``
     - global route, stopped at the flow's gate, flow figures with the 30 ps margin at the partitions' clock pins
     - -56.6
     - -399.4
     - +3.0 (FF)
     - 0
     - not routed
     - 78,275 at global route
     - ``r8_release.rst``

   * - r9
     - ``f074447``
     - ``upw_group``
     - GDS and whole sign-off by one ``make signoff`` from a clean clone, sign-off figures
     - +7.3
     - 0
     - +2.1 (FF)
     - 0
     - 0 router violations, sign-off DRC passes
     - 8,625 at global route
     - ``r9_release.rst``
   * - r9
     - ``f074447``
     - ``upw_packetizer``
     - GDS and whole sign-off by the same ``make signoff``, sign-off figures
     - +4.4
     - 0
     - +2.0 (FF)
     - 0
     - 0 router violations, sign-off DRC passes
     - 7,692 at global route
     - ``r9_release.rst``
   * - r9
     - ``f074447``
     - ``upw_top``
     - GDS and whole sign-off by the same ``make signoff`` (FAIL on clocks and routing), sign-off figures
     - +11.6 functional, +879 shift
     - 0
     - +2.4 (FF)
     - 0
     - 1 router violation (M4 spacing at ``u_group0``), sign-off DRC passes
     - 78,348 at global route
     - ``r9_release.rst``
   * - r9b
     - ``14d5c0b``
     - ``upw_top``
     - global route on run r9's partitions, by hand, stopped at the flow's gate, flow figures
     - -260.7
     - not recorded
     - -2.0 (FF)
     - 0
     - not routed
     - not recorded
     - ``r9_release.rst``

   * - r10
     - ``0849978``
     - ``upw_group``
     - GDS and whole sign-off by one ``make signoff`` from a clean clone, sign-off figures
     - +2.8
     - 0
     - +1.6 (FF)
     - 0
     - 0 router violations, sign-off DRC passes
     - 8,625 at global route
     - ``r10_release.rst``
   * - r10
     - ``0849978``
     - ``upw_packetizer``
     - GDS and whole sign-off by the same ``make signoff``, sign-off figures
     - +4.4
     - 0
     - +2.0 (FF)
     - 0
     - 0 router violations, sign-off DRC passes
     - 7,692 at global route
     - ``r10_release.rst``
   * - r10
     - ``0849978``
     - ``upw_top``
     - global route by the same ``make signoff``, stopped on congestion (GRT-0116) after the first hold round, flow figures
     - -144.6 before repair
     - not recorded
     - -33.8 (FF) after the first hold round
     - congestion left
     - not routed
     - not recorded
     - ``r10_release.rst``
   * - tR
     - ``0849978`` with uncommitted tree and grid changes
     - ``upw_top``
     - global route on run r9's partitions, by hand, stopped at the flow's gate after a trunk detour, flow figures
     - -93.4
     - -4,423.3
     - -55.7 (FF)
     - 0
     - not routed
     - 78,487 at global route
     - ``r10_release.rst``
   * - tR3
     - ``0849978`` with an uncommitted trunk
     - ``upw_top``
     - global route from trial tR's placement, by hand, stopped at the flow's gate, flow figures
     - -83.6
     - -260.1
     - +3.0 (FF)
     - 0
     - not routed
     - 78,550 at global route
     - ``r10_release.rst``
   * - tR4
     - ``0849978`` with an uncommitted trunk
     - ``upw_top``
     - global route on run r10's partitions, by hand, stopped at the flow's gate, flow figures
     - -133.9
     - -10,517.3
     - +3.0 (FF)
     - 0
     - not routed
     - 78,545 at global route
     - ``r10_release.rst``
   * - r11
     - ``d716024``
     - ``upw_group``
     - detailed routing by ``make`` from a clean clone, partitions only; the run was given up when the packetizer's routing was killed
     - not recorded
     - not recorded
     - not recorded
     - 0
     - 0 router violations
     - not recorded
     - ``r11_release.rst``
   * - r11
     - ``d716024``
     - ``upw_packetizer``
     - detailed routing by the same ``make``, killed at 11:47 by the kernel's out-of-memory killer (exit 137)
     - not recorded
     - not recorded
     - not recorded
     - 0
     - not routed
     - not recorded
     - ``r11_release.rst``
   * - tT5
     - ``78bb17e``, by hand
     - ``upw_top``
     - GDS on run r10's partitions, sign-off run stopped during DRC, slack and LVS failed, flow figures
     - -18.9 at global route, +14.6 after the ECO
     - -43.0 at global route
     - -3.0 (FF) at global route, +5.0 (FF) after the ECO
     - 0
     - 0 router violations
     - 78,359 at global route
     - ``r11_release.rst``
   * - tT5b
     - ``27c7a52``, by hand
     - ``upw_top``
     - ECO and GDS on trial tT5's routed top, sign-off slack check alone, sign-off figures
     - +4.0
     - 0
     - +1.7 (FF)
     - 0
     - not checked
     - not recorded
     - ``r11_release.rst``
   * - r12
     - ``27c7a52``
     - ``upw_group``
     - GDS and whole sign-off by ``make signoff`` in run r10's clone (layout of run r10 kept), sign-off figures
     - +2.8
     - 0
     - +1.6 (FF)
     - 0
     - 0 router violations, sign-off DRC passes
     - 8,625 at global route
     - ``r11_release.rst``
   * - r12
     - ``27c7a52``
     - ``upw_packetizer``
     - GDS and whole sign-off by the same ``make signoff`` (layout of run r10 kept), sign-off figures
     - +4.4
     - 0
     - +2.0 (FF)
     - 0
     - 0 router violations, sign-off DRC passes
     - 7,692 at global route
     - ``r11_release.rst``
   * - r12
     - ``27c7a52``
     - ``upw_top``
     - GDS and whole sign-off by the same ``make signoff``, top built from synthesis, FAIL on DRC, LVS and routing, sign-off figures
     - +24.5
     - 0
     - +0.1 (FF)
     - 0
     - 0 router violations; sign-off DRC 105 markers in 5 rules, 8 routing shorts, 1 LVS short
     - 78,371 at global route
     - ``r11_release.rst``
   * - tT6
     - ``2772593``, by hand
     - ``upw_top``
     - GDS on run r10's partitions, sign-off routing and LVS checks alone, then DRC alone, which pass, flow figures
     - -22.3 at global route, +14.3 after the ECO
     - -57.8 at global route
     - -2.1 (FF) at global route, +5.0 (FF) after the ECO
     - 0
     - 0 router violations
     - 78,379 at global route
     - ``r11_release.rst``, DRC in ``r13_release.rst``
   * - r13
     - ``e51aa78``
     - ``upw_group``
     - GDS and whole sign-off by one ``make signoff`` of a clean clone, PASS, sign-off figures
     - +2.8
     - 0
     - +1.6 (FF)
     - 0
     - 0 router violations, sign-off DRC passes
     - 8,625 at global route
     - ``r13_release.rst``
   * - r13
     - ``e51aa78``
     - ``upw_packetizer``
     - GDS and whole sign-off by the same ``make signoff``, PASS, sign-off figures
     - +4.4
     - 0
     - +2.0 (FF)
     - 0
     - 0 router violations, sign-off DRC passes
     - 7,692 at global route
     - ``r13_release.rst``
   * - r13
     - ``e51aa78``
     - ``upw_top``
     - GDS and whole sign-off by the same ``make signoff``, PASS, sign-off figures; the project's checks fail flat timing only
     - +33.0 (+19.3 to the outputs)
     - 0
     - +5.0 (FF)
     - 0
     - 0 router violations, sign-off DRC passes
     - 78,382 at global route
     - ``r13_release.rst``
   * - tU1
     - working tree after ``000957f``, by hand
     - ``upw_top``
     - GDS on run r13's partitions, sign-off timing, electrical and clock checks alone, flat timing
     - -99.0 at detailed routing (flow constraints), -14.0 at sign-off
     - -677.8 at detailed routing
     - +0.2 (FF) in flat timing
     - 0
     - 0 router violations
     - 78,658 at global route
     - ``tU_closure_trials.rst``
   * - tG3
     - working tree after ``a471a22``, by hand
     - ``upw_group``
     - GDS, whole sign-off (FAIL on shift hold only), then timing alone with the shift budgets, which passes
     - +3.2
     - 0
     - +2.3 (FF)
     - 0
     - 0 router violations
     - not read
     - ``tU_closure_trials.rst``
   * - tU2
     - working tree after ``afce501``, by hand
     - ``upw_top``
     - global route, stopped at the slack gate
     - -270.1 (flow constraints)
     - -2,694.4
     - +2.9 (FF)
     - 0
     - not routed
     - 78,768
     - ``tU_closure_trials.rst``
   * - tU3
     - working tree after ``95d104d``, by hand
     - ``upw_top``
     - global route, stopped at the slack gate
     - -252.6 (flow constraints)
     - not read
     - +3.0 (FF)
     - 0
     - not routed
     - not read
     - ``tU_closure_trials.rst``
   * - tP4
     - working tree after ``afce501``, by make
     - ``upw_packetizer``
     - global route, stopped at the slack gate
     - -46.2 (flow constraints)
     - not read
     - +3.0 (FF)
     - 0
     - not routed
     - not read
     - ``tU_closure_trials.rst``
   * - tU4
     - working tree after ``5033791``, by hand
     - ``upw_top``
     - GDS on run r13's partitions, sign-off timing, electrical and clock checks alone, flat timing
     - -16.8 in flat timing, -4.5 at sign-off
     - -25.0 in flat timing
     - +2.0 (FF) in flat timing
     - 0
     - 0 router violations
     - 78,669 at global route
     - ``tU_closure_trials.rst``
   * - tU7
     - ``81c482f``, by hand
     - ``upw_top``
     - GDS on run r13's partitions from tU4's clock tree, sign-off timing, electrical and clock checks alone, flat timing
     - -16.8 in flat timing, -4.5 at sign-off
     - -25.0 in flat timing
     - +2.0 (FF) in flat timing
     - 0
     - 0 router violations
     - not read
     - ``tU_closure_trials.rst``
   * - tU7d
     - ``10e795f``, ECO and final on tU7's routed top, by hand
     - ``upw_top``
     - GDS, sign-off timing, electrical and clock checks alone, flat timing
     - +2.7 in flat timing, +12.0 at sign-off
     - 0
     - +2.0 (FF) in flat timing, +4.7 at sign-off
     - 0
     - not read
     - not read
     - ``tU_closure_trials.rst``
   * - r16
     - ``10e795f``
     - ``upw_group``
     - global route by ``make signoff`` of a clean clone, stopped by hand in detailed routing
     - +0.9 (flow constraints)
     - not read
     - -10.5 (FF)
     - 0
     - not routed
     - 8,625 at global route
     - ``r17_release.rst``
   * - r17
     - ``bf6425f``
     - ``upw_group``
     - GDS and whole sign-off by one ``make signoff`` of a clean clone, PASS, sign-off figures
     - +8.4
     - 0
     - +2.2 (FF)
     - 0
     - 0 router violations, sign-off DRC passes
     - 8,623 at global route
     - ``r17_release.rst``
   * - r17
     - ``bf6425f``
     - ``upw_packetizer``
     - detailed routing by the same ``make signoff``, stopped at landing
     - -0.3 at global route (flow constraints)
     - not read
     - +3.0 (FF) at global route
     - 0
     - 15 router violations in the sixth pass
     - 7,644 at global route
     - ``r17_release.rst``
   * - r19
     - ``00e0ec1``
     - ``upw_group``
     - GDS and whole sign-off by one ``make signoff`` of a clean clone, PASS, sign-off figures, every checkpoint as run r17's
     - +8.4
     - 0
     - +2.2 (FF)
     - 0
     - 0 router violations, sign-off DRC passes
     - 8,623 at global route
     - ``r19_release.rst``
   * - r19
     - ``00e0ec1``
     - ``upw_packetizer``
     - GDS and whole sign-off by the same ``make signoff``, PASS, sign-off figures
     - +3.7
     - 0
     - +0.5 (FF)
     - 0
     - 0 router violations after seven passes, sign-off DRC passes
     - 7,644 at global route
     - ``r19_release.rst``
   * - r19
     - ``00e0ec1``
     - ``upw_group`` revision B
     - ECO stages on the run's revision A group and sign-off, every check passing but ``record``
     - +8.9
     - 0
     - +2.0 (FF)
     - 0
     - 0 router violations, sign-off DRC passes
     - not read
     - ``r19_release.rst``
   * - r19
     - ``00e0ec1``
     - ``upw_top``
     - global route, stopped by the flow's gate
     - -149.4 (flow constraints)
     - -248.4
     - +3.0 (FF)
     - 0
     - not routed
     - 78,668 at global route
     - ``r19_release.rst``
   * - r20
     - ``3d6c943``
     - ``upw_group``
     - run r19's layout carried over by ``make signoff`` (floorplan and global route redone, byte-identical), whole sign-off, PASS
     - +8.4
     - 0
     - +2.2 (FF)
     - 0
     - 0 router violations, sign-off DRC passes
     - 8,623 at global route
     - ``r20_release.rst``
   * - r20
     - ``3d6c943``
     - ``upw_packetizer``
     - as the group, PASS
     - +3.7
     - 0
     - +0.5 (FF)
     - 0
     - 0 router violations, sign-off DRC passes
     - 7,644 at global route
     - ``r20_release.rst``
   * - r20
     - ``3d6c943``
     - ``upw_top``
     - GDS and whole sign-off by the same ``make signoff``, PASS; flat timing -7.4 ps
     - +2.2
     - 0
     - +4.6 (FF)
     - 0
     - 0 router violations, sign-off DRC passes
     - not read
     - ``r20_release.rst``
   * - r20
     - ``3d6c943``
     - ``upw_group`` revision B
     - run r19's ECO layout carried over, whole sign-off with ``[frozen]``, PASS, 0 cells moved
     - +8.9
     - 0
     - +2.0 (FF)
     - 0
     - 497 in the router's report, none in sign-off's routing and LVS checks
     - not read
     - ``r20_release.rst``
   * - tW1
     - ``cec88bc`` with a partition setup margin in the ECO
     - ``upw_top``
     - ECO, final and flat timing on run r20's routed top
     - +15.0 in the ECO's timing; flat -7.4
     - flat -7.4
     - not read
     - 0
     - not checked
     - not read
     - ``r20_release.rst``
   * - r21
     - ``dd47d55``, signed off at ``96425d3``
     - ``upw_group``
     - synthesis to views with the mends D1 to D3 and the freeze's outline, whole sign-off, PASS
     - +12.0
     - 0
     - +2.0 (FF)
     - 0
     - 0 router violations, sign-off DRC passes
     - 8,680 at global route
     - ``r21_release.rst``
   * - r21
     - ``98527ea``, signed off at ``96425d3``
     - ``upw_packetizer``
     - synthesis to views, carried into the run unchanged, whole sign-off, PASS
     - +3.7
     - 0
     - +0.5 (FF)
     - 0
     - 0 router violations, sign-off DRC passes
     - 7,644 at global route
     - ``r21_release.rst``
   * - r21
     - ``96425d3``
     - ``upw_top``
     - synthesis to GDS on the run's partitions, whole sign-off, PASS; flat timing -6.9 ps
     - +2.6
     - 0
     - +4.7 (FF)
     - 0
     - 0 router violations, sign-off DRC passes
     - 78,573 at global route
     - ``r21_release.rst``
   * - r21
     - ``96425d3``
     - ``upw_group`` revision B
     - ECO layout on run r21's group, whole sign-off with ``[frozen]``, FAIL on the pressure run (0.9895 beats per cycle), 0 cells moved
     - +10.0
     - 0
     - +2.1 (FF)
     - 0
     - 0 router violations, sign-off DRC passes
     - not read
     - ``r21_release.rst``
   * - r22
     - ``f67afe8``, signed off at ``d18d81f``
     - ``upw_group``
     - synthesis to views with the mends D1 to D5 and the freeze's outline, whole sign-off, PASS
     - +5.3
     - 0
     - +2.1 (FF)
     - 0
     - 0 router violations, sign-off DRC passes
     - 8,797 at global route
     - ``r22_release.rst``
   * - r22
     - ``98527ea``, signed off at ``d18d81f``
     - ``upw_packetizer``
     - run r21's layout carried (netlist byte-identical, no stage redone), whole sign-off, PASS
     - +3.7
     - 0
     - +0.5 (FF)
     - 0
     - 0 router violations, sign-off DRC passes
     - 7,644 at global route
     - ``r22_release.rst``
   * - r22
     - ``d18d81f``
     - ``upw_top``
     - synthesis to GDS on the run's partitions, first ECO, sign-off FAIL on hold at FF (``ds_in_data[2]`` to ``downstream_first[2]/D``, one endpoint); its log ends before DRC
     - +9.8
     - 0
     - -0.28 (FF)
     - 0
     - 0 router violations, sign-off DRC not in the log
     - 78,568 at global route
     - ``r22_release.rst``
   * - r22
     - ``fd0369e``
     - ``upw_top``
     - ECO again with one hold buffer, final, whole sign-off, PASS; flat timing +1.5 ps
     - +10.4
     - 0
     - +4.5 (FF)
     - 0
     - 0 router violations, sign-off DRC passes
     - 78,568 at global route
     - ``r22_release.rst``
   * - r22
     - ``56b1318``, signed off at ``fd0369e``
     - ``upw_group`` revision B
     - ECO layout on run r22's group, whole sign-off with ``[frozen]``, PASS, 0 cells moved, 17 added, 1 removed
     - +5.8
     - 0
     - +2.1 (FF)
     - 0
     - 299 in the router's report, none in sign-off's routing and LVS checks, sign-off DRC passes
     - not read
     - ``r22_release.rst``
   * - r22
     - ``fd0369e``
     - ``upw_top`` revision B
     - final stage again on run r22's routed top with revision B's group, whole sign-off, PASS; flat timing +1.6 ps
     - +10.4
     - 0
     - +4.5 (FF)
     - 0
     - sign-off DRC passes
     - as revision A
     - ``r22_release.rst``
   * - r23
     - ``9f603ab``, sign-off ending on ``149c284``'s testbench
     - ``upw_group``
     - synthesis to views from the same inputs as run r22, whole sign-off on the mended RTL, PASS
     - +5.3
     - 0
     - +2.1 (FF)
     - 0
     - 0 router violations, sign-off DRC passes
     - 8,797 at global route
     - ``r23_scheduler.rst``
   * - r23
     - ``9f603ab``
     - ``upw_packetizer``
     - synthesis with the scheduler mend and the frozen outline, global route; detailed routing stopped at landing in its third pass
     - -0.5 at global route (flow constraints)
     - -0.5
     - +3.0 (FF) at global route
     - 0
     - 2,956 router violations after the second pass
     - 7,732 at global route
     - ``r23_scheduler.rst``
   * - r23
     - ``9f603ab``
     - ``upw_top``
     - synthesis only; waits for the packetizer's views
     - not reached
     - not reached
     - not reached
     - not reached
     - not run
     - not reached
     - ``r23_scheduler.rst``
   * - r24
     - ``9980f26``
     - ``upw_group``
     - synthesis to views on an empty build folder, same inputs as run r22, whole sign-off on the mended RTL, PASS
     - +5.3
     - 0
     - +2.1 (FF)
     - 0
     - 0 router violations, sign-off DRC passes
     - 8,797 at global route
     - ``r24_signoff.rst``
   * - r24
     - ``9980f26``
     - ``upw_packetizer``
     - synthesis with the scheduler mend to views at 12 threads, whole sign-off, PASS
     - +8.3
     - 0
     - +2.0 (FF)
     - 0
     - 0 router violations, sign-off DRC passes
     - 7,732 at global route
     - ``r24_signoff.rst``
   * - r24
     - ``9980f26``
     - ``upw_top``
     - synthesis to GDS on the run's partitions, first ECO; sign-off FAIL on setup at SS (``demod2_tdata[7]`` to ``u_group2/in_tdata[7]``, 3 endpoints), stopped during its DRC; flat timing FAIL at -15.8 ps on the same paths
     - -7.2
     - -15.1
     - met (FF), figure not kept
     - 0
     - 0 router violations
     - 78,545 at global route
     - ``r24_signoff.rst``
   * - r24
     - ``a373741``
     - ``upw_top``
     - ECO again with 20 ps more setup on paths through partition pins, final, whole sign-off, PASS; flat timing +3.4 ps
     - +12.6
     - 0
     - +4.8 (FF)
     - 0
     - 0 router violations, sign-off DRC passes
     - 78,545 at global route
     - ``r24_signoff.rst``
   * - r24
     - ``9980f26``
     - ``upw_group`` revision B
     - ECO layout on run r24's group, whole sign-off with ``[frozen]``, PASS, 0 cells moved, 17 added, 1 removed
     - +5.8
     - 0
     - +2.1 (FF)
     - 0
     - 299 in the router's report, none in sign-off's routing and LVS checks, sign-off DRC passes
     - not read
     - ``r24_signoff.rst``
   * - r24
     - ``a373741``
     - ``upw_top`` revision B
     - final stage again on run r24's routed top with revision B's group, whole sign-off, PASS; flat timing +3.7 ps
     - +12.7
     - 0
     - +4.8 (FF)
     - 0
     - sign-off DRC passes
     - as revision A
     - ``r24_signoff.rst``

Other records:

- ``r4_signoff.rst``, ``r6_release.rst``, ``r7_release.rst``,
  ``r11_release.rst`` and ``r13_release.rst`` also hold the top's M7 demand
  map of review finding R13.

- ``trial_synthesis.rst``: the first cell counts and the choice of
  ``QUEUES_PER_GROUP``.
