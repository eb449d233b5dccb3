Hand-off checks
===============

Kanjiroba-MAU is signed off by the ``signoff`` command at both levels, the
stage first and then the top. Sign-off times the top with the stage's timing
views, counts clock latency only at each level's own registers and judges
each level's supply drop on its own. The project's own checks measure what
lies between the two levels: flat timing of the whole block, the clock tree
from the ``clk`` pin to every sink, the monitor's interface, the two levels'
drops added up, the latency bounds, the reset from an unknown state and the
floorplan targets of the top. They read the finished sign-off runs under
``build/signoff`` and the final layouts, so you run them once both sign-off
runs have passed.

Running the checks
------------------

``make own-checks`` runs every check in the table below, each one even when
an earlier one has failed, and exits non-zero if any of them failed. A check
that cannot run, because a file, a tool or a section of a report is missing,
a line cannot be read or a session crashes or times out, fails as well.

``make signoff`` takes a clean checkout all the way. It builds both levels to
GDS with the stage's views, signs off the stage and then the top, runs the
scan shift simulations of both final netlists and ends with ``make
own-checks``. Each step is a make call of its own, so the two sign-off runs
never run side by side, even under ``-j``. The whole target takes about an
hour, most of it in the top's sign-off and the flat checks. On a shared machine, run it as
``make signoff THREADS=4``. Note that the synthesis stamps record the thread
count, so a build made with ``THREADS=4`` is reused only by a call with the
same setting.

.. list-table::
   :header-rows: 1

   * - Target
     - Reads
     - Time
   * - ``flat-timing``
     - ``layout/final.v`` and ``parasitics/*.spef`` of both sign-off runs
     - 6 min
   * - ``clock-report``
     - the same
     - 3 min
   * - ``monitor-report``
     - the same
     - 5 min
   * - ``ir-split``
     - ``report.json`` of both sign-off runs
     - 1 s
   * - ``bounds``
     - the RTL, with latency probes bound into each stage and the top
     - 15 s
   * - ``fourstate``
     - the RTL and ``tests/fourstate/mau_fourstate_tb.sv``
     - 5 s
   * - ``check-top-layout``
     - ``final.def`` of both levels
     - 10 s

The three timing checks run three sta sessions at once (``CHECKS_JOBS``), each
on one core and in about 2 GB. Their reports go to ``build/reports``, and
each session's log and tables to ``build/checks``.

You can give each check's script more options through a make variable of its
own: ``FLAT_TIMING_OPTIONS``, ``CLOCK_REPORT_OPTIONS``,
``MONITOR_REPORT_OPTIONS``, ``IR_SPLIT_OPTIONS``, ``BOUNDS_OPTIONS``,
``FOURSTATE_OPTIONS`` and ``CHECKS_LAYOUT_OPTIONS``. For example, this runs
one corner with a tighter skew limit::

    make clock-report CLOCK_REPORT_OPTIONS="--corners FF --skew 30"

``CHECKS_STAGE_RUN`` and ``CHECKS_TOP_RUN`` point the checks at other
sign-off folders. Before the sign-off runs exist, ``make placed-views``
writes netlists and estimated parasitics of both placed levels
(``6_place``) under ``build/checks/placed``, in the same layout as a
sign-off folder, for early flat timing. That estimate has no clock tree and
one set of wires for every corner, so its figures are not the ones below.

The flat design
---------------

Each timing session reads both final netlists, links ``mau_top`` with its
four stage copies and reads the top's parasitics and each copy's with
``read_spef -path``. It then reads the top's constraints for the mode, with
the clock tree taken as built. The bank SRAMs get the 10% derate that the
stage's own constraints give them, because the top's constraints do not
name them. The clock gate's Liberty is read from a run-time copy without the
condition on its falling arc, because with that condition the timer passes
no clock edge through a gate that ``scan_en`` holds open, and the shift mode
would lose every register behind a gate.

A session fails on a loaded net without parasitics, on any warning about the
parasitics and on any warning that it does not expect. The one expected
warning is the timer's remark that ``u_monitor/done`` is not a valid start
point, since the monitor's view has no arc into that pin. The bound from
``done`` is applied all the same, and the monitor report shows it.

Results
-------

The figures come from ``make own-checks`` on the stage's sign-off run r07
and the top's run r08 (layouts of commit 4cce1b8), from the final DEF files
of those layouts and from the frozen RTL. Each check was also run once on a
bad input, which it failed.

.. list-table::
   :header-rows: 1
   :widths: 11 22 17 25 25

   * - Check
     - What it measures
     - Limit
     - Figure
     - Seen to fail on
   * - Flat timing
     - Worst setup and hold slack of the flat block in ``func`` and
       ``shift`` at SS, TT and FF, with the constraints' 5% on-chip
       variation and 28 ps of setup uncertainty, and the worst path through
       each stage's inputs and outputs. Mode ``chip`` adds the vector links
       timed against the chip's clock at 595 ps (SS), 444 ps (TT) and 358 ps
       (FF), the block's own scaling of 595 ps
     - slack of at least 0
     - ``func`` setup +76.5 ps (SS), hold +8.8 ps (FF); ``shift`` setup
       +723.7 ps (SS), hold +8.8 ps (FF); across a stage's pins setup
       +152.4 ps, hold +18.1 ps; against the chip's clock setup +91.8 ps
       (SS, inputs), hold +22.0 ps (FF, outputs)
     - a copy of the top's constraints with 60 ps of setup uncertainty:
       ``setup misses by 3.5 ps in func at SS``; the chip's clock at 400 ps
       at FF: ``hold at the outputs misses the chip's clock by 20.0 ps at
       FF``
   * - Clock insertion
     - Delay from the ``clk`` pin to every flip-flop, SRAM clock pin and the
       monitor's internal clock (its pin plus 110 ps), midway between the
       early and the late arrival
     - at most 595 ps and skew at most 100 ps at SS, TT and FF; at SS every
       flip-flop 545 to 595 ps and every port register 560 to 595 ps; SRAM
       pins at most 20 ps ahead of their level's flip-flops; monitor within
       30 ps of the flip-flops' mean at SS and FF
     - every sink 557.0 to 592.3, 415.4 to 441.4 and 329.1 to 353.3 ps, skew
       35.3, 25.9 and 24.2 ps at SS, TT and FF; port registers 575.0 to
       591.4 ps at SS; SRAM lead at most 17.8 ps (FF); monitor -4.2 ps
       (SS) and +10.1 ps (FF)
     - the layout of r07, on the SS windows: ``port registers at 533.3 to
       547.6 ps, outside 560 to 595``; and ``--corners FF --insertion 330
       --skew 30``: ``latest sink 340.4 ps at u_monitor/clk + 110 ps, over
       330`` and ``skew 33.1 ps, over 30``
   * - Monitor interface
     - Worst setup and hold into ``start`` and ``sel``, ``code`` (380 ps
       after the monitor's clock) into its capture registers, and the
       bound on ``done`` into its synchronizer, in both modes at SS, TT and
       FF; each must be timed by a check, and ``done`` by its bound
     - slack of at least 0
     - worst +130.5 ps (``func`` SS), +165.1 ps (FF), +217.2 ps (TT)
     - a copy of the top's netlist with ``u_monitor/start`` left
       unconnected: ``no timed path for start (setup)``, the same for hold,
       and a parasitics warning
   * - IR split
     - Static drop of the stage plus that of the top, read from both
       sign-off reports
     - ``VDD`` and ``VSS`` at most 3%, ``VDDA`` at most 2%
     - ``VDD`` 0.677 + 1.098 = 1.775%; ``VSS`` 0.807 + 1.678 = 2.485%;
       ``VDDA`` 0.192%
     - a copy of the top's report with 2.4% on ``VSS``: ``VSS: 3.207% over
       3%``; a copy whose ``VDDA`` line could not be read: ``cannot read
       the drop of drop/VDDA``
   * - Latency bounds
     - Largest stage latency in advancing cycles and largest return latency
       less the cycles in which stage 1 holds, over the testbench's twelve
       runs
     - stage at most 9 cycles, return at most 8
     - stage 9 (8 without stalls), return 6
     - ``--stage-bound 8``: ``stage latency 9 exceeds 8 (stalls-11
       u_stage4)``
   * - Four-state reset
     - After a reset from an unknown and from a random start (two and three
       seeds), no unknown on ``in_ready``, ``out_valid``, ``scan_out``, the
       valid and ready of every stage link, or the monitor's ``start`` and
       ``sel``; ports idle in reset; a vector offered in the first cycle
       after reset is taken
     - no failure in any run
     - 5 of 5 runs passed, 0 failures
     - an RTL copy whose output skid leaves ``head_valid`` out of reset:
       ``unknown port control: in_ready 1 out_valid x``; a copy whose
       monitor control leaves ``start`` out of reset: ``unknown monitor
       control: start x sel 0``
   * - Top layout
     - Stage utilization (cells and taps over the rows), plain channels,
       SLVT share, stage order, monitor keep-out, routing layers and pin
       edges
     - utilization 53% +-5; channels at most 12 um; SLVT at most 25% of
       cells; no cell and no other net below M5 in the keep-out
     - utilization 55.6%; channels 11.856 to 12.000 um; SLVT 6.4% of the
       top's cells and 2.2% of the block's; keep-out clear
     - ``--channel 11.9 --slvt 5``: three channels over 11.9 um and
       ``SLVT takes 6.7% of the top's cells, over 5.0%``

Clock windows at SS
-------------------

The first top layout (r07) met the cap of 595 ps and the skew of 100 ps at
every corner but missed the windows that the implementation plan sets at SS
(Clocking). Its port registers sat at 533.3 to 547.6 ps, 12 to 27 ps below
the 560 ps that the integration notes promise the chip (Clock and reset).
This is the case S2 of the design review (Second review). The top's tree
had been built on wire estimates that read it about 50 ps slower than its
extraction, and was rebuilt on extraction-based estimates (r08).

.. list-table::
   :header-rows: 1

   * - Figure
     - r07
     - r08
   * - every sink at SS (ps)
     - 519.3 to 558.1
     - 557.0 to 592.3
   * - port registers at SS (ps)
     - 533.3 to 547.6
     - 575.0 to 591.4
   * - skew at SS, TT and FF (ps)
     - 38.7, 34.2, 33.1
     - 35.3, 25.9, 24.2
   * - flat ``func`` setup at SS (ps)
     - +28.5
     - +76.5
   * - flat hold at FF (ps)
     - +9.7
     - +8.8
   * - monitor interface, worst slack (ps)
     - +102.4
     - +130.5

The latest sink at SS is 2.7 ps inside the 595 ps limit, and the largest
SRAM lead is 17.8 ps (at FF) against 20 ps.

Margins and limits of the checks
--------------------------------

Several figures stand at or near their limits:

- The channels between stages 1 and 2 and between stages 3 and 4 are
  exactly 12.000 um wide.
- The stage latency is 9 cycles, the bound, when a vector waits in the input
  skid's second entry.
- Flat hold at FF is +8.8 ps, 0.9 ps less than the top's own sign-off
  gives. Flat, the mean clock arrival that the port budgets count from
  includes the stages' flip-flops, so flat and per-level slacks differ.

Note what the checks do not cover:

- The parasitics are the same at every corner, because the kit has one set
  of extraction rules, and the bank SRAMs are timed by their typical view at
  every corner with 10% derates.
- The monitor's views are the project's reading of its data sheet, so the
  monitor report is only as good as those views.
- The IR split adds the worst drop of the stage to the worst drop of the top
  wherever each lies, which is pessimistic. Because sign-off holds the stage
  to 1% and the top to 2%, the sum can pass 3% only when a level's own
  check has already failed.
- The latency bounds and the four-state reset are measured in simulation of
  the RTL, over the runs that the testbench drives. They are not proofs and
  do not cover the netlists. The random-start runs cannot show an unknown.
- The layout check reads ``build/mau_top/final.def``, so you must rerun it
  whenever the top is laid out again, together with the sign-off runs that
  the other checks read.
