r08: top clock tree on extraction-based estimates
=================================================

Cause
-----

The flat insertion-delay report on the whole sign-off of r07 passed the
595 ps cap and the 100 ps skew at every corner, but missed the plan's
windows at SS. The port registers arrived at 533 to 548 ps, against 560 to
595 ps, and the top's earliest flip-flops at 519 ps, against 545 ps::

    clock insertion: FAIL SS: port registers at 533.3 to 547.6 ps, outside 560 to 595

The top's tree had been built to 570 ps by the layout tool's wire
estimates, which priced its clock wires by the platform's wire values. The
stage's steps had read the extraction rules since r04, the top's had not.
On the routed top of r06, the layout tool read the top's flip-flops at a
mean of 584.9 ps by those estimates and at 535.7 ps by its own extraction,
and sign-off's extraction read 539.7 ps.

Fix
---

The top's steps from the clock tree on now read the extraction rules too,
as the stage's do, and the top's flip-flops aim at 568 ps. The aim follows
from the spread of r07: flat, the port registers lay 6 ps before the top's
mean and the latest stage flip-flops 18 ps after it. The rest of the flow
is unchanged. The layout tool's extraction then read the top's flip-flops at
562.9 to 586.1 ps.

A trial with an aim of 564 ps was extracted by sign-off alone and failed the
report: the stages' flip-flops fell to 543.4 ps and a queue SRAM led its
flip-flops by 21 to 23 ps at TT and FF. It was not kept.

Result
------

.. list-table:: Flat insertion delay at SS, sign-off's extraction (ps)
   :header-rows: 1

   * - Group
     - r07
     - r08
   * - top flip-flops
     - 519.3 to 547.7
     - 568.8 to 592.3
   * - stage flip-flops
     - 539.2 to 558.1
     - 557.0 to 575.8
   * - port registers
     - 533.3 to 547.6
     - 575.0 to 591.4
   * - SRAM clock pins
     - 535.8 to 556.4
     - 563.8 to 576.6
   * - monitor internal clock
     - 554.3
     - 562.3
   * - every sink, skew
     - 519.3 to 558.1, 38.7
     - 557.0 to 592.3, 35.3

At TT every sink lies at 415.4 to 441.4 ps (skew 25.9 ps) and at FF at
329.1 to 353.3 ps (24.2 ps). The latest sink at SS, a flip-flop of the
queue's count, is 2.7 ps inside the 595 ps cap. That margin is thin, and
the report fails if it is crossed.

The whole sign-off of the top passed again on this layout::

    figures: bench_packet_rate_gpps=0.7072 bench_cycles=10008 synth_cells=7669 die_area_um2=91773 core_area_um2=91068 cell_area_um2=2389.4 wire_length_um=2.6414e+05 power_mw=300.5 period_ns=0.943 setup_slack_ns=0.072299 hold_slack_ns=0.009719 timed_endpoints=14814 exceptions=6 excepted_endpoints=8 max_delays_ns=0.943
    SIGNOFF PASS mau_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Sign-off slack of the top (ns)
   :header-rows: 1

   * - Check
     - r07
     - r08
   * - setup, func, SS
     - +0.0353
     - +0.0723
   * - hold, func, SS
     - +0.0390
     - +0.0363
   * - hold, FF
     - +0.0097
     - +0.0097
   * - port-register skew, SS
     - 7.9 ps
     - 10.9 ps
   * - clock slew, TT
     - 32.5 ps
     - 41.0 ps
