r03: top placement
==================

The top was synthesized with the four stages as hardened blocks (their
abstract and SS timing view written from the stage's placement in r02) and
placed at 943 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - outline
     - 449.604 x 204.120 um, 2.20 to 1
   * - channels
     - south 11.904 um, north 11.856 um, stages 1-2 and 3-4 12.000 um
   * - monitor gap
     - 39.984 um
   * - monitor keep-out
     - 217.104 to 253.104 um by 27.920 to 63.920 um, 0 cells inside
   * - stage vector pins beside the keep-out
     - 0
   * - return-bus cells outside their channel
     - 0
   * - synthesized cells
     - 7,682 (2,833 registers)
   * - placed cells (and taps)
     - 13,427 (7,644)
   * - worst setup slack
     - +114.4 ps
   * - total negative slack
     - 0

A first top run had 112 stage vector pins at the height of the monitor's
keep-out, so the stage 2 to 3 link would have had to cross it. The stage's
floorplan now keeps the south 58 um of its west and east edges free of
vector pins, and the monitor stands in that band.

The grid's own estimate of static drop (not a sign-off figure) was 1.23% on
``VDD``, 1.10% on ``VSS`` and 0.05% on ``VDDA``, with 30 mW per stage.

An earlier placement with no fence on the reset synchronizer missed by up to
2.3 ns on the paths from the synchronized reset to ``in_ready`` (west edge)
and ``out_valid`` (east edge). The synchronizer is now fenced at the south
middle, which meets those paths. Copies of the reset flip-flop for each
region would remove that dependence, and are left as an open point.

Not run: clock tree, hold repair, routing.
