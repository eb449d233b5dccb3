Runs
====

Each row is one run of the flow that decided something. Figures are at SS
with 5% on-chip variation and 28 ps of setup uncertainty, with ideal clocks
until a clock tree exists. A record of each run stands beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - `r01 <r01_trial_synthesis.rst>`_
     - stage
     - synthesis, ``TABLES`` 3 to 5
     - met by estimate
     - 0
     - not run
     - not run
     - not run
     - 3,119 (``TABLES`` 5)
   * - `r02 <r02_stage_placement.rst>`_ first
     - stage
     - detailed placement
     - -44.4
     - -60.6
     - not run
     - not run
     - not run
     - 3,793
   * - `r02 <r02_stage_placement.rst>`_ second
     - stage
     - detailed placement
     - +11.0
     - 0
     - not run
     - not run
     - not run
     - 3,728
   * - `r03 <r03_top_placement.rst>`_
     - top
     - detailed placement
     - +114.4
     - 0
     - not run
     - not run
     - not run
     - 1,926
   * - `r04 <r04_stage_clock_tree.rst>`_, `r05 <r05_stage_route.rst>`_
     - stage
     - ECO on the routed stage
     - +33.1 (FF +182.1)
     - 0
     - +31.8 (FF +12.3)
     - 0
     - 0
     - 4,201
   * - `r06 <r06_top_route.rst>`_
     - top
     - ECO on the routed top
     - +34.6 (FF +218.7)
     - 0
     - +39.0 (FF +8.7)
     - 0
     - 0
     - not taken
   * - `r07 <r07_signoff.rst>`_
     - both
     - whole sign-off of r05 and r06
     - stage +45.1, top +35.3
     - 0
     - stage +11.7, top +9.7 (FF)
     - 0
     - 0 judged
     - stage 4,216, top 2,554
   * - `r08 <r08_top_clock.rst>`_
     - top
     - tree on extraction-based estimates, whole sign-off
     - +72.3
     - 0
     - +9.7 (FF)
     - 0
     - 0 judged
     - 2,389
   * - `r09 <r09_handoff_checks.rst>`_
     - both, flat
     - hand-off checks on r07 and r08
     - flat +76.5 (chip clock +91.8)
     - 0
     - flat +8.8 (FF)
     - not run
     - not run
     - not taken
   * - `r10 <r10_stage_resize.rst>`_
     - stage
     - widened to 82.080 um, whole sign-off
     - +50.8
     - 0
     - +13.1 (FF)
     - 0
     - 0 judged
     - 4,166
   * - `r11 <r11_top_clock.rst>`_
     - top
     - tree under 590 ps, whole sign-off
     - +17.4
     - 0
     - +10.1 (FF)
     - 10 tracks at global route, none left by detailed routing
     - 0 judged
     - 2,388
   * - `r12 <r12_handoff.rst>`_
     - both, flat
     - hand-off checks and views on r10 and r11
     - flat +22.5 (chip clock +36.9)
     - 0
     - flat +3.8 (FF)
     - not run
     - not run
     - not taken
   * - `r13 <r13_release.rst>`_
     - both
     - clean-checkout ``make signoff`` of release 1.0 with the release bars
     - stage +50.8, top +17.4
     - 0
     - stage +13.1, top +10.1 (FF)
     - as r10 and r11
     - 0 judged
     - as r10 and r11
   * - `r14 <r14_readback_eco.rst>`_
     - stage
     - read-back ECO on the routed stage of 1.0, whole sign-off
     - +47.5
     - 0
     - +11.4 (FF)
     - none
     - 0 judged
     - 4,216
   * - `r14 <r14_readback_eco.rst>`_
     - top
     - read-back ECO on the routed top of 1.0, whole sign-off
     - +17.5
     - 0
     - +10.1 (FF)
     - none
     - 0 judged
     - 2,388
   * - `r15 <r15_release_1_1.rst>`_
     - both
     - clean-checkout ``make signoff`` of release 1.1 with the release bars
     - as r10, r11 and r14
     - 0
     - as r10, r11 and r14
     - as r14
     - 0 judged
     - as r14
   * - `r16 <r16_power_analysis.rst>`_
     - both
     - analysis of 1.1: power by group, unit and flavour, slack of the ECO's cells, clock wires of 1.0 put back
     - as r14
     - 0
     - as r14
     - none
     - not run
     - as r14
   * - `r17 <r17_release_1_2.rst>`_
     - stage
     - read-back ECO with the clock routing of 1.0 held, power recovery, whole sign-off
     - +35.6
     - 0
     - +10.7 (FF)
     - none
     - 0 judged
     - 4,216
   * - `r17 <r17_release_1_2.rst>`_
     - top
     - the same on the stage's 1.2 views; whole sign-off open on the power goal (301.61 mW), own checks
     - +29.2 (flat +30.3)
     - 0
     - +10.1 (FF; flat +5.7)
     - none
     - 0 judged
     - 2,388
   * - `r18 <r18_release_1_2_clean.rst>`_
     - both
     - the 1.2 steps from a clean checkout: ECO, recovery, whole sign-off, scan, own checks
     - as r17
     - 0
     - as r17
     - none
     - 0 judged
     - as r17
   * - `r19 <r19_keepout_and_fixes.rst>`_
     - both
     - clock keep-out tried (did not route) and switched off; let-go rule and recovery guard corrected; 1.2 from a clean clone: ECO, recovery, whole sign-off (stage PASS, top open on power 301.58 mW), scan, own checks
     - stage +37.5, top +29.2 (flat +31.0)
     - 0
     - stage +11.0, top +10.1 (FF; flat +6.4)
     - none
     - 0 judged
     - 4,216; 2,388
   * - `r20 <r20_one_call_and_hold_guard.rst>`_
     - both
     - one ``make signoff`` call from a clean clone of 4bc5a2e through 1.0 and 1.2 (exits 2 on the insertion check's mean window alone), then ``make handoff``; the recovery's hold guard at each level and flat; rows of both 1.2 configurations recorded again
     - stage +37.5, top +29.2 (flat +31.0)
     - 0
     - stage +11.0, top +10.1 (FF; flat +6.4), as the read-back step
     - none
     - 0 judged
     - 4,216; 2,388
   * - `r21 <r21_release_2_0.rst>`_
     - both
     - release 2.0 from RTL to GDS with the SRAM clock gates, whole sign-off of both levels (SIGNOFF PASS, the top with its power goal: 274.47 mW), scan shift simulations, every own check, hand-off
     - stage +26.6, top +18.0 (flat +11.8)
     - 0
     - stage +12.1, top +12.9 (FF; flat +11.2)
     - none
     - 0 judged
     - 4,236; 2,552
   * - `r22 <r22_release_2_0_clean.rst>`_
     - both
     - ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of the release commit 30ba294 (41 min, exit 0): SIGNOFF PASS at both levels, every own check, hand-off
     - stage +26.6, top +18.0 (flat +11.8)
     - 0
     - stage +12.1, top +12.9 (FF; flat +11.2)
     - none
     - 0 judged
     - 4,236; 2,552
   * - `r23 <r23_release_2_1.rst>`_
     - both
     - release 2.1 in the working build of d1e6397: spares, clock-order chains, boundary hold budget; SIGNOFF PASS at both levels with the release bars, own checks fail on the top's insertion window and the stage's view at ``in_valid``
     - stage +43.3, top +15.2 (flat +23.0)
     - 0
     - stage +11.8, top +10.3 (FF; flat +8.0)
     - none
     - 0 judged
     - 4,177; 2,507
   * - `r24 <r24_spare_reach.rst>`_
     - both
     - the 2.1 layouts built again from 5bcb332 (views unchanged): the floorplan check's spare reach judged in full, 0 cells beyond 20 um (worst 15.50 and 17.55 um); it fails on the top of the flow of a6a1afb (49.16 um); sign-off and own checks as in r23
     - stage +43.3, top +15.2 (flat +23.0)
     - 0
     - stage +11.8, top +10.3 (FF; flat +8.0)
     - none
     - 0 judged
     - 4,177; 2,507
   * - `r25 <r25_views_and_top_window.rst>`_
     - both
     - views written with each gate input timed on its own (stage within 0.81 ps of the flat stage); the top's ECO levels the spare gates on routed wires and moves gates back within reach, the tree aims at 565 and 576 ps, and the top's layout steps stamp the stage's views: every sink 558.3 to 588.1 ps at SS; SIGNOFF PASS at both levels, every own check passes
     - stage +43.3, top +2.7 (flat +2.5)
     - 0
     - stage +11.8, top +10.0 (FF; flat +10.0)
     - none
     - 0 judged
     - 4,177; 2,557
   * - `r26 <r26_release_2_1_clean.rst>`_
     - both
     - ``make signoff SIGNOFF_ARGS=--release`` in a clean clone of abd331a: exit 0 in 41 min, both levels SIGNOFF PASS, every own check passes, DEFs equal to r25's
     - stage +43.3, top +2.7 (flat +2.5)
     - 0
     - stage +11.8, top +10.0 (FF; flat +10.0)
     - none
     - 0 judged
     - 4,177; 2,557
