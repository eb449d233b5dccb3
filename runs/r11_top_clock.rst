r11: top clock tree held under 590 ps
=====================================

Cause
-----

In r08 the latest sink at SS, a flip-flop of the queue's count, arrived at
592.3 ps against the chip's cap of 595 ps, and the top's own flip-flops
spread over 568.8 to 592.3 ps, wider than a stage's 17 ps. The clock path
to that flip-flop, timed on sign-off's parasitics, shows why:

- the root buffer of the tree (``BUFx12f``) drove 44 fF with a 54 ps slew;
- the branch to the west region, where the queue stands about 200 um from
  the root, was driven by a ``BUFx8`` into 20.6 fF of wire, with a 72 ps
  slew at its far end and 17.5 ps in the wire alone;
- its leaf (``BUFx4``) drove 14 flip-flops with a 36 ps slew.

The flow's estimate and its own extraction put the top's flip-flops at the
aim of 568 ps, but sign-off's extraction puts them about 13 ps later, most of
all on these long, weakly driven branches. The stage pins' hand-built branch
lands on its aim at both.

Trials
------

Repeaters every 60 um (``-distance_between_buffers 60``) cut the long wires
but deepened the tree to about 15 levels. The common path shrank, on-chip
variation grew on the rest, and setup at SS fell to -25.4 ps in the flow. It
was not kept.

An aim of 560 ps for the top's flip-flops landed at 549 ps, because the tap
buffer's sizes left a gap between two line cells. The flow then also showed
-146.9 ps of setup, all on ``scan_en`` into the stages. The flow leaves
``scan_en`` free so that hold repair covers the shift paths, which also
times ``scan_en`` as data at the functional period. No mode does that: in
``func`` it is held low and in ``shift`` the period is 4 ns. The repair spent
itself on those paths and left a real one, ``out_ready`` into a clock gate
of the output skid, at -1.7 ps in sign-off.

Fix
---

- The top's flip-flops aim at 562 ps and the stages at 568 ps, each on its
  own tap of the delay line.
- The flip-flop tap takes regular-Vt as well as low-Vt sizes, which fill the
  gaps between sizes (0.1 ps from the aim).
- Every setup repair of the top's flow holds ``scan_en`` low, as ``func``
  does, and the flow's summary reads setup the same way. Hold repair still
  sees the shift paths.

Result
------

.. list-table:: Flat insertion delay at SS, sign-off's extraction (ps)
   :header-rows: 1

   * - Group
     - r08
     - r11
   * - top flip-flops
     - 568.8 to 592.3 (skew 23.5)
     - 563.2 to 587.9 (skew 24.7)
   * - stage flip-flops
     - 557.0 to 575.8
     - 559.5 to 577.6
   * - port registers
     - 575.0 to 591.4
     - 564.6 to 581.3
   * - SRAM clock pins
     - 563.8 to 576.6
     - 559.7 to 577.7
   * - monitor internal clock
     - 562.3
     - 558.5
   * - every sink, skew
     - 557.0 to 592.3, 35.3
     - 558.5 to 587.9, 29.4
   * - every sink at TT, FF
     - 415.4 to 441.4, 329.1 to 353.3
     - 412.5 to 442.7, 327.5 to 358.9

Whole sign-off of the top on the r10 stage: SIGNOFF PASS, 30 checks, with
both goals (bench rate and die area of 91,773 um2 against 93,000) and the
rebuilt views passing. Setup fell from +72.3 to +17.4 ps (``func``, SS),
because the top's port registers now lie nearer the block's mean arrival,
from which the port budgets count. Hold is +10.1 ps at FF (+9.7 in r08).
The static drop is 1.29% on ``VDD`` and 1.77% on ``VSS`` (1.10 and 1.68%
in r08), and 0.19% on ``VDDA``.

The latest sink is now 2.1 ps inside 590 ps and 7.1 ps inside 595 ps.

The slacks of paths through the bank and queue SRAMs, and the insertion
figures at their clock pins, rest on the SRAMs' typical-only views with 10%
derates, so they are estimates.
