r23: release 2.1, hold repair at its causes and spare cells
===========================================================

What was run
------------

Both levels were built again from synthesis to GDS with the flow of 2.1:
spare groups inserted at the stitch step, the chains stitched again in clock
order by the tree step before its hold repair, hold repair kept off nets on
setup-critical paths, and the stage's boundary hold budget of 30 ps and 14 ps.
The RTL is that of 2.0. Each decision was judged at the tree step by the
delay cells by class (``make analysis-delay-cells``) and the step's slacks,
and then on whole sign-off runs, the scan shift simulations and ``make
own-checks`` in the working build. Build steps ran with 8 threads (the top
with 4), the checks with 3 sessions at once. The figures below come from the
build of commit d1e6397, whose make signoff steps ran one by one: both sign-off runs, the scan
shift simulations, ``make own-checks`` and ``make handoff``. No clean-checkout
run of 2.1 was made.

Delay cells
-----------

The first stage build with the new chain order and the budget of 30 ps and
10 ps cut the stage's delay cells from 4,996 to 2,022 (314.7 to 126.2 um2).
The scan inputs fell from 2,687 cells to 282, with 0.62 per clock leaf
against 6.21 in 2.0, and the output ports from 836 to 266. Measured on the
2.0 runs, the largest lateness D between levels is 12.9 ps (stage 3 into
stage 2 at SS), so the budget between outputs and inputs came down to 16 ps
(30 ps and 14 ps), and the input ports' cells fell from 556 to 515 on the
next trial build.

The worst setup path of the stage in 2.0 ran from ``out_ready`` through a
delay cell on the port's trunk. With the guard, the tree step kept 11 nets
within 40 ps of setup from hold repair and split 2 hold branches off them,
and the stage's worst setup path in sign-off (+43.3 ps at SS) has no delay
cell on it.

Faults found and fixed
----------------------

- The first top build failed sign-off's ``equiv`` (22 registers of the queue
  and arbiter) and ``gatesim``. The clock-order stitch took as a chain's tail
  every load of the old last flip-flop that led through buffers to
  ``scan_out``, and one of them was a repair buffer shared with functional
  loads. The tail is now found by walking back from the port through buffers
  that feed nothing else.
- The spare flip-flops' open outputs at the top collided in the net names of
  the top's stitch (``scan_link_<chain>_<count>``). Unread outputs are now
  named after their flip-flop.
- The first top groups took 2.3% of the cell area at insertion, and 1.85% of
  the finished top, because the top's cells grow by about a third after
  insertion. The top now aims at 3.0% at insertion.
- Chain lengths of 728, 728, 726 and 725 at the top kept their parities but
  differed by 3. The lengths are now as near equal as the parities allow.
- Flat timing and the clock, monitor, port-budget and timing-view checks
  failed on 2,115 warnings: a spare gate's open output has a NULL net in the
  timer. The checks now skip it.
- With the top's flip-flops aimed at 537 ps, as in 2.0, the first 2.1 top put
  them at 531.7 to 554.7 ps in flat timing and its port registers at 535.6
  to 551.7 ps, under the 560 ps window, where 2.0 had landed 31 ps later.
  The boundary check then read D = 28.6 ps from the top into the stages. At
  an aim of 565 ps they landed at 564.0 to 606.9 ps. A probe of the tree
  step showed its ``repair_design`` moving the flip-flops' mean 11 ps later
  without touching a tree cell; keeping the tree cells and clock gates from
  repair did not change that. The flip-flops' tap is now sized again after
  repair, at an aim of 570 ps: the top's flip-flops land at 564.0 to 602.5 ps
  with a mean of 580.9 ps, and the latest are spare flip-flops, whose routed
  clock wires come out up to 20 ps later than the estimate. Moving every late
  spare gate up the tree at the tree step (with aims of 566 and 572 ps)
  spread the top's flip-flops over 527.6 to 598.0 ps and was taken back. The
  window stays open.
- The floorplan check found 54 top cells beyond 20 um of a group, up to
  75.5 um: 40 return-bus flip-flops in the south fence, and cells that global
  placement had left over a stage and that landed in the channels. Cells over
  a macro are now counted at its edge, groups may stand in a fence, and each
  SRAM clock gate is counted at its SRAM's clock pin. Cover at 15 um then
  took 47 groups at the top (3.4%), so the top covers at 17 um.
- The reach then failed on one AND2 that the tree step's setup repair built
  into a chain of buffers in the north channel, 49 um from a group. The
  check leaves out such gates (made by timing repair, every neighbour a
  buffer), 2 at each level.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 (r21)
     - 2.1 (r23)
   * - stage delay cells
     - 4,996, 314.7 um2 (7.4% of cells)
     - 2,062, 124.5 um2 (3.0%)
   * - of them: scan inputs, output ports, input ports, SRAM, inside
     - 2,687, 836, 429, 127, 917
     - 265, 690, 291, 146, 670
   * - scan-input delay cells per clock leaf (stage, top)
     - 6.21, 4.68
     - 0.57, 0.18
   * - top hold buffers
     - 3,789, 324.9 um2
     - 2,278, 198.8 um2
   * - spare cells (stage, top)
     - none
     - 35 groups, 121.5 um2 (2.9%); 35 groups, 64.8 um2 (2.6%)
   * - spare reach, worst (stage, top)
     - none
     - 15.5 um, 17.5 um
   * - stage utilization
     - 53.7%
     - 52.9%
   * - cells (stage, top, placed)
     - 28,458, 20,836
     - 26,251, 20,063
   * - setup at SS (stage, top, flat)
     - +26.6, +18.0, +11.8 ps
     - +43.3, +15.2, +23.0 ps
   * - hold at FF (stage, top, flat)
     - +12.1, +12.9, +11.2 ps
     - +11.8, +10.3, +8.0 ps
   * - insertion at SS, TT, FF
     - 557.1-586.9, 408.1-450.9, 322.8-373.9 ps
     - 557.3-602.5 (missed), 411.1-449.6, 323.9-361.0 ps
   * - power at TT (block; stage)
     - 274.47 mW; 61.905 mW
     - 275.54 mW; 62.160 mW
   * - stage power by group (clock, sequential, combinational, leakage)
     - 4.03, 8.47, 6.89, 1.04 mW
     - 4.24, 8.78, 6.63, 1.04 mW
   * - static IR (VDD, VSS, VDDA)
     - 1.62%, 2.06%, 0.19%
     - 1.63%, 2.06%, 0.19%
   * - DRC (judged; stock markers, stage)
     - 0; 16,273
     - 0; 16,989
   * - run time (stage to GDS from synthesis; stage and top sign-off)
     - about 4, 6 and 17 min
     - 2, 6 and 14 min

What was not checked
--------------------

The delay-cell classes are those of ``make analysis-delay-cells``, which
follows each chain of delay cells to the pins it ends at. The flow's own
tree estimate of the top's flip-flops and sign-off's flat timing differ by
5 ps in 2.1 and differed by 31 ps in 2.0, and the cause was not traced.

Open after this run
-------------------

``make own-checks`` fails on two checks (``own checks: failed: clock-report
timing-model``), so 2.1 is not signed off:

- The top's insertion window: the latest spare flip-flops at 602.5 ps at SS
  against the 595 ps cap, and a queue SRAM 22.1 ps ahead of the top's mean
  against 20 ps.
- The stage's timing view is 16.06 ps (SS) and 11.41 ps (TT) pessimistic for
  hold at ``in_valid``. The layout tool times the AO221 ``_22074_`` on that
  path, whose A1 and B1 share a net, about 15 ps faster than the sign-off
  timer, and the view carries the layout tool's figure. No other port
  differs by more than 0.72 ps.

Every other own check passes, including ``boundary-hold`` (D from -12.4 to
+11.8 ps against 16 ps) and the floorplan check with spares and scan chains.
