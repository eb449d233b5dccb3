r25: views as the sign-off timer reads them, and the top's insertion window
=========================================================================

What was run
------------

With 8 threads for each stage step, 4 for each top step and 3 sessions at
once for the checks:

1. Both levels built again from synthesis with the flow of 62b54bb in a new
   build folder, then both sign-off runs with the release bars and ``make
   clock-report``. The figures repeat r24: SIGNOFF PASS ``mau_stage``
   (setup +43.3 ps, hold +11.8 ps, 62.160 mW); the top passed every check
   but ``rebuilt``, for which that run had no hand-off views (setup
   +15.2 ps, hold +10.3 ps, 275.54 mW); the clock report failed as in r24
   (every sink 557.3 to 602.5 ps at SS, a queue SRAM 22.1 ps ahead of the
   top's flip-flops).
2. The stage's timing views written again with the views hook of 57e78cf,
   and ``make timing-model`` on the stage.
3. In the same folder, the top built with the flow of 62c2977 and then of
   6e92641, signed off and checked (an intermediate top, below).
4. ``make signoff SIGNOFF_ARGS=--release`` in a clean clone of 9a9d986. Its
   top differed from the working folder's from global placement on, and its
   ``rebuilt`` check failed. The cause was a missing dependency, fixed in
   b2661a7.
5. The working folder switched to the clean clone's build, the top rebuilt
   with the stamps of b2661a7 (its final DEF equals the clean clone's),
   ``make handoff-views update-views`` (6630309), ``make signoff-top
   SIGNOFF_ARGS=--release``, both scan shift simulations, ``make
   own-checks`` and ``make analysis-power``. The stage's layout and its
   sign-off run are those of the clean clone, equal to step 1's.

One trial was built to routing and judged on the layout tool's own
extraction only: the tree builder's ``-max_skew`` at 15 ps in place of 25,
with the SRAMs' tap held to the large buffer sizes. The top's flip-flops
then spread over 30.5 ps against 27.9 ps, so it was not taken.

The timing view at ``in_valid``
-------------------------------

The stage's view asked ``in_valid`` to hold 16.06 ps longer than the flat
stage at SS. The minimum path runs through the AO221 ``_22074_``, whose A1
and B1 are both on net ``_07347_``. The layout tool's delay calculation
takes 15.86 ps off the rising arc from B1, because it reads inputs that
carry one signal as switching together. That arc's early delay becomes
19.3 ps, where the sign-off timer, which times each input on its own, reads
34.3 ps (both with the 5% early derate). The view inherits the layout tool's reading. With the
layout tool's view setting for inputs timed one by one, the stage's views of
the same layout differ from the flat stage by at most 0.81 ps at SS, TT and
FF.

The top's insertion window
--------------------------

The clock path to the latest sink of step 1 (``eco_spare_g26_ff0``,
602.5 ps at SS) was traced pin by pin in sign-off's flat timing and in the
layout tool's timing on its own extraction. The two agree at the delay line
(within 2 ps) and drift apart along the built tree's upper levels, to
13.9 ps at the leaf ``clkbuf_leaf_21_clk``; sign-off's extraction gives the
tree's nets 7 to 12% more capacitance (``clknet_0_clk`` 39.4 against
35.3 fF) and the wide SRAM trunk 3% less. The queue SRAM pins, on that
trunk, land within 1 ps in both.

The leaf ``clkbuf_leaf_21_clk`` drove the gates of spare groups 08, 26
and 31 only, with 7 ps of wire to them, and each gate added 21 ps: their
flip-flops stood 20 to 22 ps after the top's mean. The tree step had judged
them 5.7 to 7.5 ps late on estimated wires, under its threshold of half a
cell.

Flow changes: the top's ECO levels the register clock gates again on
extracted wires (a gate later than the rest by more than a third of its
driver's delay moves to the driver's input, and a driver left without loads
goes), the tree step aims the flip-flops at 565 ps and the queue SRAM pins
at 576 ps, and the ECO moves a flip-flop or logic gate beyond 20 um of a
spare group towards it.

The intermediate top and the missing dependency
-----------------------------------------------

The top of step 3 had kept the global placement of step 1, made with the
stage's old views: the top's layout steps stamped their scripts and inputs
but not the macros' timing views that they time with, so renewing the
stage's views re-ran only the steps whose scripts had changed. That top
passed sign-off (setup +15.2 ps) and, after the reach move, every own check
(every sink 557.8 to 589.7 ps at SS). The floorplan check had failed on it
once: the tree step's setup repair had put ``remap9690`` (OA21x2) 20.76 um
from the nearest spare group, and the ECO moved it to 18.05 um.

The clean clone of step 4 placed the top with the new views and came out
different from global placement on (21,231 components against 21,223, and
38 spare groups against 35). Its global placement, run twice more from the
same grid database in a scratch folder, gave the same DEF each time, so the
layout tool is repeatable and the stamps were at fault. With the views in
the stamps (b2661a7) the working folder rebuilt the clean clone's top
exactly.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r24 (2.1 before)
     - r25
   * - sign-off, top
     - PASS, setup +15.2 ps, hold +10.3 ps, 275.54 mW
     - PASS (31), setup +2.7 ps, hold +10.0 ps, 275.84 mW
   * - every sink at SS, TT, FF
     - 557.3-602.5, 411.1-449.6, 323.9-361.0 ps
     - 558.3-588.1, 409.9-443.9, 323.1-361.0 ps
   * - top flip-flops at SS (mean)
     - 567.6-602.5 ps (580.9)
     - 562.5-588.1 ps (569.4)
   * - port registers at SS
     - 567.6-591.1 ps
     - 562.6-576.7 ps
   * - largest SRAM lead (SS; any corner)
     - 22.1 ps (missed); 22.1 ps
     - 6.1 ps; 16.7 ps (FF)
   * - timing views, worst optimism and pessimism
     - 0.33 ps and 16.06 ps (missed)
     - 0.21 ps and 9.51 ps (the top's ``scan_in[2]``, ``shift``, SS)
   * - flat ``func`` setup (SS), hold (FF)
     - +23.0 ps, +8.0 ps
     - +2.5 ps, +10.0 ps
   * - vector links against the chip's clock, setup and hold
     - +38.6 ps, +18.6 ps
     - +17.0 ps, +18.8 ps
   * - boundary hold D
     - -12.4 to +11.8 ps
     - -7.7 to +11.9 ps
   * - top spares; reach
     - 35 groups, 2.62%; 17.55 um
     - 38 groups, 2.79%; 17.63 um
   * - top chains
     - 726, 726, 726, 725
     - 726, 728, 728, 727
   * - ``make own-checks``
     - fails ``clock-report``, ``timing-model``
     - all passed

On this top the ECO moved the gates of spare groups 07, 16, 30 and 31 and
removed three leaves that had driven only spare gates; no gate stood beyond
the reach. The top's flip-flops came 11.5 ps earlier than in r24, and the
worst setup, from ``out_ready`` into the output skid, fell to +2.7 ps. The
layout tool reads that path at +8.9 ps, over the ECO's repair margin of
5 ps, so the ECO did not repair it. IR drop (``VDD`` 1.635%, ``VSS``
2.060%) is that of r24 within 0.001%, and the stage's figures are those of
r24.

What was not checked
--------------------

The trial with ``-max_skew 15`` and the intermediate top are not the
release. The clean-checkout run of the release is r26.
