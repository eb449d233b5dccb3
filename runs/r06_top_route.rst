r06: top clock tree, routing and ECO
====================================

The top was taken from its placement (r03) through scan stitching, the clock
tree, global and detailed routing, an ECO round and the final DEF and GDS,
on the stage's abstract and timing views from its routed and extracted
layout (r05), with the SS and FF libraries loaded from the clock tree on.
All figures are the layout tool's, from the run of this record's commit.

Clock tree
----------

The tree is built in three parts from one root (implementation plan,
section Clocking): a tap for the top's flip-flops and queue SRAMs, a tap
for the four stages' clock pins, which reach the stages' own trees of
281.0 ps (SS) by their views, and a tap with a chain of 14 buffers for the
monitor, whose clock pin has 110 ps inside. The queue SRAMs' pins are held
off the tree while it is built and are then hung on the branch that brings
them nearest the flip-flops' mean::

    cts: flip-flops at 570.0 ps, stage pins at 289.0 ps behind a stage tree of 281.0 ps
    cts: SRAMs fed from clknet_5_1_0_clk, +5.0 ps from the flip-flops' mean
    block flip-flops' mean at ss: 563.5 ps; monitor internal clock 569.1 ps, +5.5 ps from it
    block flip-flops' mean at ff: 336.8 ps; monitor internal clock 347.4 ps, +10.5 ps from it

.. list-table:: Clock arrival by group after the tree (layout tool, ps)
   :header-rows: 1

   * - Group
     - SS least / mean / largest
     - FF least / mean / largest
   * - top flip-flops (2,833)
     - 561.4 / 568.5 / 580.1
     - 336.1 / 343.5 / 352.1
   * - port registers (816)
     - 564.2 / 567.9 / 574.2
     - 337.7 / 343.1 / 348.5
   * - queue SRAM pins (10)
     - 561.0 / 573.5 / 579.3
     - 328.1 / 340.4 / 346.0
   * - stage flip-flops, by the views' tree
     - 562.6 to 563.3
     - 335.8 to 336.4

The port registers sit inside the window of 560 to 595 ps at SS that the
stage's port budgets assume. The flat report on sign-off's parasitics is
the hand-off figure (``make clock-report``); this table is the layout
tool's estimate.

Routing
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - global route overflow
     - 0, with M2 to M7 at 8.9% of their resources over the whole block
   * - return bus in the north channel
     - at most 62 of 329 M2 tracks at any cut (18.8%)
   * - detailed route violations
     - 0 after the last round, 0 antenna violations
   * - hold repair
     - 44 endpoints repaired after the tree
   * - ECO
     - no corner check missed; nothing changed

.. list-table:: Timing by the layout tool, extracted wires
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Hold WNS
   * - SS
     - +34.6 ps
     - +39.0 ps
   * - FF
     - +218.7 ps
     - +8.7 ps

Setup and hold TNS are 0 at both corners.
