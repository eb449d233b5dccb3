r07: whole sign-off of both levels
==================================

The routed layouts of r05 and r06 (flow of commit 99cd325) were signed off
in full, the stage first, with ``signoff run signoff/mau_stage.toml
--record`` and then ``signoff run signoff/mau_top.toml --record``. Both
passed at the first attempt of this layout, in every mode (``func``,
``shift``) and at SS, TT and FF. The stage took 9 minutes and the top 21,
of which its DRC deck took 20.

Summary lines of the stage::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 39 s
    PASS  grid         7 of 7 items passed, 50 s
    PASS  size         2 of 2 items passed, 53 s
    PASS  macros       7 of 7 items passed, 58 s
    PASS  structure    6 of 6 items passed, 59 s
    PASS  design       14 of 14 items passed, 64 s
    PASS  coverage     3 of 3 items passed, 77 s
    PASS  bench        15 of 15 items passed, 80 s
    PASS  crossings    2 of 2 items passed, 106 s
    PASS  equiv        6 of 6 items passed, 135 s
    PASS  rtl          6 of 6 items passed, 138 s
    PASS  parasitics   3 of 3 items passed, 145 s
    PASS  electrical   13 of 13 items passed, 145 s
    PASS  slack        36 of 36 items passed, 146 s
    PASS  corners      11 of 11 items passed, 146 s
    PASS  mutants      2 of 2 items passed, 161 s
    PASS  lvs          7 of 7 items passed, 194 s
    PASS  routing      6 of 6 items passed, 194 s
    PASS  exceptions   3 of 3 items passed, 365 s
    PASS  clocks       10 of 10 items passed, 366 s
    PASS  constrained  19 of 19 items passed, 366 s
    PASS  sdc          20 of 20 items passed, 367 s
    PASS  gatesim      24 of 24 items passed, 386 s
    PASS  drc          3 of 3 items passed, 416 s
    PASS  power        3 of 3 items passed, 470 s
    PASS  ir           2 of 2 items passed, 554 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_packet_rate_gpps=0.7072 bench_cycles=10008 synth_cells=19223 die_area_um2=14492 core_area_um2=13934 cell_area_um2=4216.4 wire_length_um=2.5417e+05 power_mw=63.814 period_ns=0.943 setup_slack_ns=0.04509 hold_slack_ns=0.011722 timed_endpoints=26182 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS mau_stage: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Summary lines of the top::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 36 s
    PASS  size         2 of 2 items passed, 44 s
    PASS  structure    7 of 7 items passed, 48 s
    PASS  design       14 of 14 items passed, 56 s
    PASS  equiv        6 of 6 items passed, 84 s
    PASS  crossings    4 of 4 items passed, 95 s
    PASS  parasitics   3 of 3 items passed, 105 s
    PASS  electrical   13 of 13 items passed, 105 s
    PASS  slack        36 of 36 items passed, 107 s
    PASS  corners      11 of 11 items passed, 107 s
    PASS  rtl          6 of 6 items passed, 144 s
    PASS  coverage     3 of 3 items passed, 159 s
    PASS  bench        15 of 15 items passed, 171 s
    PASS  grid         9 of 9 items passed, 173 s
    PASS  macros       15 of 15 items passed, 201 s
    PASS  gatesim      24 of 24 items passed, 204 s
    PASS  exceptions   3 of 3 items passed, 314 s
    PASS  clocks       10 of 10 items passed, 336 s
    PASS  constrained  19 of 19 items passed, 344 s
    PASS  power        3 of 3 items passed, 380 s
    PASS  sdc          20 of 20 items passed, 381 s
    PASS  mutants      2 of 2 items passed, 491 s
    PASS  routing      6 of 6 items passed, 493 s
    PASS  ir           3 of 3 items passed, 615 s
    PASS  lvs          7 of 7 items passed, 623 s
    PASS  drc          3 of 3 items passed, 1230 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_packet_rate_gpps=0.7072 bench_cycles=10008 synth_cells=7669 die_area_um2=91773 core_area_um2=91068 cell_area_um2=2553.9 wire_length_um=2.6607e+05 power_mw=301.11 period_ns=0.943 setup_slack_ns=0.035305 hold_slack_ns=0.009669 timed_endpoints=14814 exceptions=6 excepted_endpoints=8 max_delays_ns=0.943
    SIGNOFF PASS mau_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - ``mau_stage``
     - ``mau_top``
   * - worst setup slack, func, SS
     - +45.1 ps (``out_ready`` to an output-skid clock gate)
     - +35.3 ps (``out_ready`` to an output-skid clock gate)
   * - worst hold slack, FF
     - +11.7 ps (``in_data[13]`` into the input skid)
     - +9.7 ps (``scan_in[8]`` into stage 2's chain)
   * - worst hold slack, SS
     - +31.7 ps
     - +39.0 ps
   * - port-register clock skew, SS
     - 6.0 ps over 833 registers (limit 47.2 ps)
     - 7.9 ps over 820 registers (limit 47.2 ps)
   * - clock slew, TT
     - 30.8 ps (limit 60 ps)
     - 32.5 ps (limit 60 ps)
   * - static IR drop, VDD / VSS
     - 0.68% / 0.81% (limit 1%)
     - 1.10% / 1.68% (limit 2%)
   * - static IR drop, VDDA
     - none at this level
     - 0.19% (limit 2%)
   * - power, workload at TT
     - 63.8 mW
     - 301.1 mW, the four stages counted at 63.8 mW each
   * - line / branch coverage
     - 100% / 100%
     - 100% / 99.2%
   * - mutants caught
     - 30 of 30
     - 29 of 30

The DRC deck ran on a sample of windows (36 of 171 at the stage, 189 of 945
at the top), as the command draws them, and markers of the rules that stock
blocks also break were not judged. LVS traced metal and vias to the cells'
pins, since the kit has no LVS deck, and took the SRAMs, the monitor and, at
the top, the stage as black boxes. Sign-off timed the top with the stage's
and the monitor's Liberty views, not flat; flat timing is the project's own
check (``make flat-timing``).
