r19: a keep-out along the held clock wires, and the 1.2 steps corrected
=======================================================================

What was run
------------

Three runs of the 1.2 steps on the routed databases of 1.0, all in this
order of commits:

- the one-track keep-out along every held clock wire (commit 8e77bb2), in
  the working build, the third attempt on the stage's mean-arrival aim;
- the same steps with the keep-out off and two defects of the ECO scripts
  corrected (commits 631b220 and 68ccc38), in the working build, with
  ``make analysis-clock-coupling``;
- ``make signoff`` and ``make handoff`` in a clean clone of commit 68ccc38
  with an empty build folder: both levels of 1.0 to GDS, their whole
  sign-off (SIGNOFF PASS ``mau_stage``, 29 checks; SIGNOFF PASS
  ``mau_top``, 31 checks), the scan shift simulations and every own check of
  1.0 (all pass), then the read-back ECO and the power recovery of both
  levels and the whole sign-off of the 1.2 configurations. The top's 1.2
  run failed its ``rebuilt`` check, since the committed views of 1.2 were
  those of r17 (below); ``make signoff`` stopped there. The views were
  renewed from that build (commit efc5bbf, views only), the clone was moved
  to that commit, and ``make eco-signoff`` and ``make handoff`` ran again in
  the same build folder, which rebuilt no layout.

The final DEFs of both 1.2 levels in the clean clone equal those of the
working build byte for byte.

Keep-out along the held clock wires
-----------------------------------

r17 left the stage's flip-flops clocked +2.5 to +2.6 ps later at SS than in
1.0, and put +2.88 ps of it on the ECO's new nets laid at the least spacing
beside held clock wires that have no non-default rule. Commit 8e77bb2 made
every held clock wire from M2 up stand wider in the scratch design by one
track (width plus spacing) on each side, in every routing step of both ECO
stages, lifted per segment within 2 um of a knot that the router reports.
It ran on the working build's routed databases of 1.0 and its patch (``11_patch``).

- With the guides of the patch session, the first try of the stage's patch
  (every routed net held) left 2,932 violations, all between the ECO's own
  routed nets (shorts and end-of-line spacing on M2 to M6)::

      violation type: Short
        srcs: net:_07481_ net:net3841
        bbox = (14.5800, 74.6230) - (14.5980, 74.8490) on Layer M3

  The guides had been laid before the keep-out existed and led the nets
  through tracks that the widened wires now fill. Letting go the held nets
  near those knots (9,589 nets, then 16,740, counted by the let-go rule before its correction below) fell back to holding the clock
  nets alone, which routes every signal net again, in every round.
- A global route in the scratch session, which sees the held wires, lays
  guides round them: the same try then left 10 to 12 violations, with the
  same wire length (50,081 against 49,321 um) and no overflow. The router
  took 200 s more on passes that untied none of them; a try that is not the
  last now stops after 12 iterations (``-droute_end_iter 12``) and leaves the
  knots to the next try.
- The tries that let go the held nets near the knots then left more
  violations each time: 12, 25, 82, and 287 with the clock nets alone held,
  at 1.5 to 5 minutes a try, so the stage's patch did not route. The
  keep-out takes up the tracks beside 19,942 clock segments in the cone
  areas, where the patch's new nets have to reach their pins.

The keep-out is switched off (``ECO_CLOCK_KEEP`` is empty in
``flow/eco.mk``); its code stays, with the scratch session's own guides and
the shorter tries used only when it is on. This was the third attempt on
the mean-arrival aim, after holding the clock nets as special nets (+30.7 ps,
r17) and widening them by their non-default rule's extra spacing (+2.5 to
+2.6 ps, r17).

Failures on the way, and fixes
------------------------------

- ECO folders ran 1.0's front end. In r17 and r18, the sub-make of the
  stage's scan simulation in the ECO folder rebuilt 1.0's synthesis and
  scan stitch there and overwrote the patched netlist; the layouts and
  figures of r17 and r18 were made before that and are unaffected, but a
  later make would have found no cone to copy. Under the ECO folders the
  1.0 front-end rules are now off and fail loudly, and the cone search
  fails on a netlist that changes nothing (commit 282de70)::

      cones: 0 endpoints changed

- ``make handoff`` from a clean checkout stopped at a report whose check
  failed (r18); a report rule now keeps a failing report, and the hand-off
  list prints each report's verdict (commit 282de70).
- The rule that lets go the held nets within 2 um of a knot read the
  offsets of a wire patch, ``RECT ( -44 -9 -5 9 )``, as a point, and joined
  each ``NEW`` statement to the one before, so that a net with a patch
  counted as spanning from near the die's origin to its wire. Ten knots let
  go 8,633 nets; read as the wires alone, 648 (commit 631b220). r17 and r18
  therefore routed more nets again than their rule said (829 nets are
  rerouted in the stage now, and the clock nets coupled 152.0 fF to the
  rerouted nets in r17 against 117.3 fF now).
- The stage's recovery changed nothing: the read-back step left the worst
  setup at 24.9 ps on the old wires against the round's margin of 25 ps, and
  every change was taken back for that one end::

      eco: round 1, setup 24.91998291015625 ps (margin 25), hold 11.800079345703125 ps (floor 11.75)
      eco: pass 8, 0 cells changed, 0 taken back for slew, 1 ends break a guard, 0 changed cells on their paths
      eco: round 1 gives nothing back, rounds end

  Where the start is under the margin, a round may now not lower it
  (commit 68ccc38): the stage's threshold round then moved 76 cells to RVT.
- The top's sign-off of 1.2 failed ``rebuilt`` on the committed views of
  r17::

      fail views/1.2/mau_top_FF.lib: 1 entries differ from build/rel12/handoff/mau_top_FF.lib: mau_top/scan_en/timing/fall_constraint/values (209.02 against 215.04)

  The views were renewed (``make eco-update-views``, commit efc5bbf); the
  LEF is unchanged.

Result
------

::

    SIGNOFF PASS mau_stage-rel12: 30 passed; not applicable: antenna, rebuilt, levels, faults
    figures: ... power_mw=64.037 ... setup_slack_ns=0.037472 hold_slack_ns=0.010973 ...
    SIGNOFF OPEN mau_top-rel12 (not signed off): 31 passed; open: goals; not applicable: antenna, faults
            fail power_mw: 301.58 (at most 295.5) [open: ...]

Both runs pass their ``record`` check against the rows of r17 in
``runs/signoff.csv``, which were not written again. ``[frozen]`` passes at
both levels; ``cells_added`` is 447 (at most 652) and 15 (at most 21),
``cells_moved`` 0 at both. Both scan shift simulations pass on the 1.2
netlists (3 chains a stage, 16 at the block).

.. list-table:: 1.2 against 1.0, 1.1 and r17 (sign-off, func)
   :header-rows: 1

   * - Figure
     - 1.0 (r10, r11)
     - 1.1 (r14)
     - 1.2 of r17
     - 1.2 (r19)
   * - block power at TT, workload (``power_mw``)
     - 299.18 mW
     - 301.49 mW
     - 301.61 mW
     - 301.58 mW
   * - stage power; clock network, registers, logic
     - 63.410; 3.560, 8.591, 7.249 mW
     - 63.986; 3.586, 8.610, 7.591 mW
     - 64.045; 3.616, 8.614, 7.614 mW
     - 64.037; 3.615, 8.613, 7.607 mW
   * - stage clock latency at SS (mean at the registers)
     - 282.8 ps
     - 289.9 ps
     - 285.4 ps
     - 286.0 ps
   * - stage setup at SS, hold at FF
     - +50.8, +13.1 ps
     - +47.5, +11.4 ps
     - +35.6, +10.7 ps
     - +37.5, +11.0 ps
   * - top setup at SS, hold at FF
     - +17.4, +10.1 ps
     - +17.5, +10.1 ps
     - +29.2, +10.1 ps
     - +29.2, +10.1 ps
   * - stage cells added, removed, changed master; nets routed again
     - \-
     - 445, 22, 13
     - 448, 22, 64
     - 447, 22, 76; 1,298
   * - top cells added, removed, changed master; nets routed again
     - \-
     - 14, 10, 0
     - 15, 10, 2,387
     - 15, 10, 2,387; 71
   * - static IR drop (sign-off): stage VDD, VSS; top VDD, VSS, VDDA
     - 0.33, 0.34; 1.29, 1.77, 0.19%
     - 0.33, 0.34; 1.30, 1.79, 0.19%
     - 0.33, 0.34; 1.30, 1.79, 0.19%
     - 0.33, 0.34; 1.30, 1.79, 0.19%
   * - DRC (sampled windows), LVS
     - 0, pass
     - 0, pass
     - 0, pass
     - 0, pass

Every own check passes on the 1.2 layouts (``make eco-own-checks``) except
the insertion check, which fails on the mean window alone::

    clock insertion: FAIL SS: u_stage1 flip-flops mean 572.0 ps is +3.2 ps from the reference's 568.8, outside 0 to 2
    clock insertion: FAIL SS: u_stage2 flip-flops mean 572.8 ps is +3.2 ps from the reference's 569.6, outside 0 to 2
    clock insertion: FAIL SS: u_stage3 flip-flops mean 570.0 ps is +3.2 ps from the reference's 566.8, outside 0 to 2
    clock insertion: FAIL SS: u_stage4 flip-flops mean 569.8 ps is +3.2 ps from the reference's 566.6, outside 0 to 2

Flat timing passes in every mode and corner (``func`` setup +31.0 ps at SS,
hold +6.4 ps at FF; vector links against the chip's clock +48.6 ps), every
sink is within the aim of 590 ps (558.5 to 587.9 ps at SS, skew 29.4 ps),
the port registers stand at 564.6 to 581.3 ps, the monitor interface's
worst slack is +46.5 ps, the timing views are at most 0.18 ps optimistic
and 2.01 ps pessimistic against the routed netlists, and the IR split,
bounds, four-state reset, floorplan (stage 53.4% utilized, channels 11.856
to 12.000 um, SLVT 1.0% of the top's cells), monitor views, port budgets
and clock wire check (0 of 579 and 0 of 229 clock nets differ from 1.0)
pass.

``make handoff`` wrote the hand-off set of 1.2 (17 views in
``build/rel12/handoff``) with the failing insertion report kept, and its
list names each report's verdict::

    Check of reports/clock_insertion.txt: FAIL
    Check of reports/monitor_interface.txt: PASS

Clock arrival split
-------------------

``make analysis-clock-coupling`` on the working build, whose final stage
DEF equals the clean clone's::

    mean flop arrival 1.2 - 1.0: +3.22 ps
      due to the ECO's new nets beside the clock wires (1.2 - 1.2 less new nets): +2.32 ps
      the rest: rerouted nets, the nets behind them, pin loads (1.2 less new nets - 1.0): +0.91 ps
    coupling of the clock nets to the new nets: 66.53 fF
    coupling of the clock nets to the rerouted nets: 27.55 fF in 1.0, 117.33 fF in 1.2

Against r17 (+2.76 ps: +2.88 from the new nets, -0.12 from the rest), the
new nets give 0.56 ps less and the rerouted nets 1.03 ps more. With the
let-go rule corrected, fewer held nets are routed again near the knots
(829 rerouted nets beside 447 new ones), so fewer of the 1.0 neighbours of
the clock wires move away, and those that are routed again lie closer to
them. The largest additions are on the hash seeds' gated trees
(``clknet_0__06567_`` 15.50 to 25.15 fF, ``clknet_0__06566_`` 13.71 to
20.32 fF).

Targets of 1.2
--------------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - power at most 295.5 mW
     - missed: 301.58 mW (pending in ``signoff/pending``); three moves tried
       (threshold, sizes, buffers), bounded at 0.31, 0.71 and 6.1 mW (r16)
   * - no clock net's wires or vias differ from 1.0
     - met at both levels (``make clock-wires``)
   * - every sink at most 590 ps at SS, port registers 560 to 595 ps
     - met: 587.9 ps; 564.6 to 581.3 ps
   * - stage flip-flops' mean 0 to 2 ps from 1.0
     - missed: +3.2 ps (own check fails); three attempts (r17, r19); best
       figure +2.5 to +2.6 ps in r17
   * - no start cell moved, clock tree cells unchanged
     - met (``[frozen]``, ``cells_moved`` 0)
   * - setup at least +10 ps at each level and flat
     - met: stage +37.5, top +29.2, flat +31.0 ps
   * - recovery lowers no hold slack at FF
     - met at each level by the flow's guard (stage +11.0, top +10.1 ps);
       flat +6.4 ps, flat timing of the read-back step alone not run
   * - ``cells_added`` at most 1.5 times the copied cone cells
     - met: 447 of 652, 15 of 21

Run time
--------

In the clean clone: both levels of 1.0 to GDS with the views 2 minutes,
their two sign-offs, scan simulations and own checks 37 minutes, the 1.2
steps of both levels (synthesis of the patch to the top's GDS) 8 minutes,
and the second ``make eco-signoff`` (both sign-offs, scan simulations, own
checks) about 40 minutes. A held routing try of the
stage's patch took 52 to 156 s without the keep-out and 99 to 291 s with
it.

What was not run
----------------

A single ``make signoff`` call that runs through to the end at one commit
was not run for 1.2 (see above). Flat timing of the read-back step's own
databases (``13_eco``) was not run. ``runs/signoff.csv`` was not recorded
again. Release 1.2 is not signed off; release 1.1 (commit 298973e) remains
the signed-off release.
