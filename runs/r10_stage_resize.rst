r10: stage widened to 53% utilization
=====================================

Cause
-----

The routed stage of r07 held its cells and taps in 55.6% of its rows,
against the 53% that the specification sets. Its outline had been derived
with 15% of growth from synthesis to the routed stage, and 20.1% came
(3,512 um2 of synthesized cells with their scan twins, 4,216 um2 routed).
Both utilization checks allowed 5 points either way, so neither saw it.
With the tolerance cut to 1 point, both failed on that layout::

    check_layout: FAIL utilization 55.6% is more than 1.0 points from 53.0%
    check_top_layout: FAIL stage utilization 55.6% is more than 1.0 points from 53.0%

Fix
---

The stage keeps its height, which the bank columns set, and grows in width.
Three widths were routed. At 82.512 um the routed rows fell to 51.6%,
because repair needed fewer buffers with room to spare (17.0% of growth),
and at 81.648 um they rose to 53.7%. At 82.080 um they are at 52.8% (18.6%
of growth), and the outline now takes 18.5% of growth and 1% of taps. The
top follows from the stage: at 2.2 to 1 the west and east regions shrink to
37.8 and 18.9 um, and the channels stay at 11.856 to 12.000 um. Global
placement fills 47% of the rows, and the placed check in CI now aims at
that figure.

A trial that gave ``scan_en`` the stage's control budget in the flow mode
took the stage to 54.8% and 6.2% SLVT and was not kept (see r11 for the
cause that it was meant to cure).

Result
------

Whole sign-off of the stage: SIGNOFF PASS, 28 checks, with the goal on die
area passing.

.. list-table::
   :header-rows: 1

   * - Figure
     - r07 (80.352 um)
     - r10 (82.080 um)
   * - utilization of the rows
     - 55.6%
     - 52.8%
   * - die area
     - 14,492 um2
     - 14,804 um2 (goal at most 15,000)
   * - routed cell area
     - 4,216 um2
     - 4,166 um2
   * - setup WNS, TNS (func, SS)
     - +45.1 ps, 0
     - +50.8 ps, 0
   * - hold WNS (FF)
     - +11.7 ps
     - +13.1 ps
   * - stage flip-flops, flat at SS
     - 557.0 to 575.8 ps
     - 559.5 to 577.6 ps
   * - static drop ``VDD``, ``VSS``
     - 0.68%, 0.81%
     - 0.33%, 0.34%
   * - DRC, router violations
     - 0, 0
     - 0, 0

The stage's static drop fell by about half. The grid script is unchanged,
and the cause was not traced.

The slacks of paths through the bank and queue SRAMs, and the insertion
figures at their clock pins, rest on the SRAMs' typical-only views with 10%
derates, so they are estimates.
