Hand-off checks
===============

Kanjiroba-MAU is signed off by the ``signoff`` command at both levels, the
stage first and then the top. Sign-off times the top with the stage's timing
views, counts clock latency only at each level's own registers and judges
each level's supply drop on its own. The project's own checks measure what
lies between the two levels: flat timing of the whole block, the clock tree
from the ``clk`` pin to every sink, the monitor's interface, the two levels'
drops added up, the latency bounds and loop occupancy, the reset from an
unknown state, the floorplan targets of the top, the block's and the
stage's timing views against their routed netlists, the monitor's views
against its data sheet, the port budgets of both levels, the SRAM clock
gates' enables and the block's LEF pins against release 1.0. They read the
finished sign-off runs under
``build/signoff`` and the final layouts, so you run them once both sign-off
runs have passed.

Release 2.1 adds ``make boundary-hold``, which measures the lateness of
each level's clock over its neighbour's in flat hold timing at every level
boundary and holds it to the stage's boundary hold budget (Boundary hold
budget, below). The floorplan check also holds the spare cells and the scan
chains of both levels. ``make analysis-delay-cells`` sorts the delay cells
of hold repair by where they end and fails above two scan-input delay cells
per clock leaf; it is an analysis, outside ``make own-checks``.

Release 2.0 adds three checks. ``make gate-mutants`` plants mutants in the
enables of the SRAM clock gates and plays every testbench run on them
(verification notes, SRAM clock gate mutants). ``make lef-pins`` compares
the hand-off LEF with the LEF of release 1.0 (LEF pins, below). The
insertion-delay report traces every SRAM clock pin to its own gate and gives
the gate's delay and advance (Insertion delay, below). The checks of releases
1.1 and 1.2 that held their layouts to those of 1.0 (``make
eco-own-checks``, ``make clock-wires`` and the hold guard) left with their
ECO flows, and are rebuilt from those releases' commits.

Running the checks
------------------

``make own-checks`` runs every check in the table below, each one even when
an earlier one has failed, and exits non-zero if any of them failed. A check
that cannot run, because a file, a tool or a section of a report is missing,
a line cannot be read or a session crashes or times out, fails as well.

``make signoff`` takes a clean checkout all the way. It builds both levels to
GDS with the stage's views, signs off the stage and then the top, runs the
scan shift simulations of both final netlists and ``make own-checks``, and
ends with ``make handoff``, which gathers the views for the chip. Each step
is a make call of its own, so the two sign-off runs never run side by side,
even under ``-j``. On a shared machine, run it as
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
   * - ``timing-model``
     - each level's timing views, final netlist and parasitics
     - 2 min
   * - ``monitor-views``
     - the monitor's LEF, Liberty and model, and the floorplan script
     - 1 s
   * - ``port-budgets``
     - the constraints of both levels and both sign-off runs
     - 8 min
   * - ``lef-pins``
     - the hand-off LEF and ``views/1.0/mau_top.lef``
     - 1 s
   * - ``boundary-hold``
     - both sign-off runs and the stage's constraints
     - 5 min
   * - ``gate-mutants``
     - the RTL and the testbench, with copies of the SRAM wrappers
     - 2 min

The three timing checks run three sta sessions at once (``CHECKS_JOBS``), each
on one core and in about 2 GB. Their reports go to ``build/reports``, and
each session's log and tables to ``build/checks``.

You can give each check's script more options through a make variable of its
own: ``FLAT_TIMING_OPTIONS``, ``CLOCK_REPORT_OPTIONS``,
``MONITOR_REPORT_OPTIONS``, ``IR_SPLIT_OPTIONS``, ``BOUNDS_OPTIONS``,
``FOURSTATE_OPTIONS``, ``CHECKS_LAYOUT_OPTIONS``, ``TIMING_MODEL_OPTIONS``,
``MONITOR_VIEWS_OPTIONS``, ``PORT_BUDGETS_OPTIONS``, ``LEF_PINS_OPTIONS``,
``BOUNDARY_HOLD_OPTIONS`` and ``GATE_MUTANTS_OPTIONS``. For example, this runs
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

Results of release 2.1
----------------------

``make own-checks`` on the sign-off runs of the 2.1 layouts (r25) passes
every check. The figures that a check judges:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure (2.1, r25)
   * - Flat timing
     - ``func`` setup +2.5 ps (SS), hold +10.0 ps (FF); ``shift`` hold
       +10.0 ps (FF); against the chip's clock setup +17.0 ps (SS, inputs),
       hold +18.8 ps (FF, outputs)
   * - Clock insertion
     - every sink 558.3 to 588.1, 409.9 to 443.9 and 323.1 to 361.0 ps,
       skew 29.8, 34.0 and 37.8 ps at SS, TT and FF; the top's flip-flops
       562.5 to 588.1 ps at SS with a mean of 569.4 ps; port registers
       562.6 to 576.7 ps at SS; no SRAM leads its level's flip-flops' mean
       by more than 6.1 ps at SS and 16.7 ps at FF; 42 of 42 SRAM pins
       behind their own gates; monitor -10.8 ps (SS) and +4.9 ps (FF)
   * - Monitor interface
     - worst +133.9 ps (``code``, ``func`` SS)
   * - IR split
     - ``VDD`` 0.368 + 1.266 = 1.635%; ``VSS`` 0.353 + 1.707 = 2.060%;
       ``VDDA`` 0.192%
   * - Latency bounds, reset from an unknown state
     - pass, as in 2.0
   * - Floorplan targets, spares and scan
     - channels 11.856 to 12.000 um, stage utilization 52.9%; spares 2.92%
       of the stage's cell area (35 groups) and 2.79% of the top's (38),
       every flip-flop and logic gate within 15.50 um (stage) and 17.63 um
       (top) of a group (21,307 and 7,697 cells judged); chains 2,063,
       2,063, 2,064 and 726, 728, 728, 727 with the parities of 2.0
   * - Timing views
     - within 0.21 ps optimistic and 9.51 ps pessimistic (the top's setup at
       ``scan_in[2]`` in ``shift`` at SS; 4.19 and 2.79 ps at TT and FF);
       every other figure within 1.03 ps
   * - Port budgets, monitor views, LEF pins
     - pass
   * - Boundary hold budget
     - D from -7.7 ps (top into stage 4, FF) to +11.9 ps (stage 3 into
       stage 2, SS), within the 16 ps budget less 2 ps of margin
   * - SRAM gate mutants
     - 6 of 6 killed, the 3 gates held open survive as expected

The views are written with each input of a gate timed on its own, as the
sign-off timer times it. The layout tool's default reads inputs that carry
one signal as switching together and shortens the gate's early delay: on
the 2.1 stage (r23, r24) it timed the AO221 ``_22074_``, whose A1 and B1
share a net, 15 ps faster at B1 than the sign-off timer, and the stage's
view asked ``in_valid`` to hold 16.06 ps (SS) and 11.41 ps (TT) longer than
the netlist needs, over the 10 ps limit. The views of the same stage layout
written the new way are within 0.81 ps of it (r25).

The floorplan check failed once more in r25, on an intermediate top whose
ECO did not yet move a gate beyond the reach: ``top reach: remap9690
(OA21x2_ASAP7_75t_L) at 104.95 10.94 stands 20.76 um from the nearest
group``. The clock report failed on the layouts of r23 and r24 (every sink
up to 602.5 ps at SS, a queue SRAM 22.1 ps ahead of the top's
flip-flops).

Boundary hold budget
--------------------

``make boundary-hold`` loads the flat block as the timing checks do, at SS,
TT and FF in both modes. For every boundary between two levels it takes the
receiving level's clock entry late and the driving level's early, adds each
level's own mean clock, and gives the common-path credit at the last pin
that both entries share. It fails unless every D, with 2 ps of margin, fits
within the stage's split (``mau_hold_after`` less ``mau_change_after`` in
the stage's constraints). It failed on a budget of 10 ps on the 2.0 runs and
on constraints without the split. The partition budgets of the integration
notes give the table of the 2.1 runs.

Results of release 2.0
----------------------

``make own-checks`` on the sign-off runs of the 2.0 layouts (r21) passes
every check. The figures that a check judges:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure (2.0, r21)
   * - Flat timing
     - ``func`` setup +11.8 ps (SS), hold +11.2 ps (FF); ``shift`` hold
       +11.3 ps (FF); against the chip's clock setup +24.8 ps (SS, inputs),
       hold +13.6 ps (FF, outputs)
   * - Clock insertion
     - every sink 557.1 to 586.9, 408.1 to 450.9 and 322.8 to 373.9 ps, skew
       29.7, 42.8 and 51.2 ps at SS, TT and FF; port registers 561.5 to
       575.2 ps at SS; SRAM pins 558.6 to 574.7 ps at SS, SRAM lead at most
       15.5 ps (FF); 42 of 42 SRAM pins behind their own gates, advanced
       40.4 to 66.8 ps at SS; monitor -7.5 ps (SS) and +7.4 ps (FF)
   * - Monitor interface
     - worst +106.1 ps (``code``, ``func`` SS)
   * - IR split
     - ``VDD`` 0.362 + 1.261 = 1.623%; ``VSS`` 0.361 + 1.699 = 2.060%;
       ``VDDA`` 0.192%
   * - Latency bounds and loop occupancy
     - stage 9 cycles, return 6 cycles, at most 42 vectors in the loop and 5
       queue entries
   * - Reset from an unknown state
     - 5 runs pass
   * - Floorplan targets
     - channels 11.856 to 12.000 um, stage utilization 53.7%, SLVT 7.2% of
       the top's cells and 1.7% of the block's
   * - Timing views
     - at most 0.23 ps optimistic and 1.09 ps pessimistic
   * - Port budgets, monitor views
     - pass
   * - LEF pins
     - 586 pins and 776 shapes equal to those of 1.0
   * - SRAM gate mutants
     - 6 of 6 killed, the 3 gates held open survive as expected

Results of release 1.0
----------------------

The figures come from ``make own-checks`` on the stage's sign-off run r10
and the top's run r11 (recorded as r12), from the final DEF files of those
layouts and from the frozen RTL. Each check was also run once on a bad
input, which it failed. Figures marked (est.) rest on the bank and queue
SRAMs' typical-only views with 10% derates at every corner, so they are
estimates: every slack of a path through an SRAM pin and every insertion
figure at an SRAM clock pin. Of the limits, they bind setup and hold slack,
the insertion cap and skew, and the SRAM lead.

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
     - ``func`` setup +22.5 ps (SS), hold +3.8 ps (FF); ``shift`` setup
       +582.0 ps (SS), hold +3.8 ps (FF); against the chip's clock setup
       +36.9 ps (SS, inputs), hold +14.6 ps (FF, outputs); worst paths of
       the flat block include SRAM paths (est.)
     - a copy of the top's constraints with 60 ps of setup uncertainty:
       ``setup misses by 3.5 ps in func at SS``; the chip's clock at 400 ps
       at FF: ``hold at the outputs misses the chip's clock by 20.0 ps at
       FF`` (r09)
   * - Clock insertion
     - Delay from the ``clk`` pin to every flip-flop, SRAM clock pin and the
       monitor's internal clock (its pin plus 110 ps), midway between the
       early and the late arrival
     - at most 595 ps and skew at most 100 ps at SS, TT and FF; at SS every
       flip-flop 545 to 595 ps and every port register 560 to 595 ps; SRAM
       pins at most 20 ps ahead of their level's flip-flops; monitor within
       30 ps of the flip-flops' mean at SS and FF
     - every sink 558.5 to 587.9, 412.5 to 442.7 and 327.5 to 358.9 ps, skew
       29.4, 30.2 and 31.4 ps at SS, TT and FF; port registers 564.6 to
       581.3 ps at SS; SRAM pins 559.7 to 577.7 ps at SS and SRAM lead at
       most 18.2 ps at FF (est.); monitor -10.3 ps (SS) and +7.3 ps (FF)
     - the layout of r07, on the SS windows: ``port registers at 533.3 to
       547.6 ps, outside 560 to 595``; and ``--corners FF --insertion 330
       --skew 30``: ``latest sink 340.4 ps at u_monitor/clk + 110 ps, over
       330`` and ``skew 33.1 ps, over 30`` (r09)
   * - Monitor interface
     - Worst setup and hold into ``start`` and ``sel``, ``code`` (380 ps
       after the monitor's clock) into its capture registers, and the
       bound on ``done`` into its synchronizer, in both modes at SS, TT and
       FF; each must be timed by a check, and ``done`` by its bound
     - slack of at least 0
     - worst +136.4 ps (``code``, ``func`` SS)
     - a copy of the top's netlist with ``u_monitor/start`` left
       unconnected: ``no timed path for start (setup)``, the same for hold,
       and a parasitics warning (r09)
   * - IR split
     - Static drop of the stage plus that of the top, read from both
       sign-off reports
     - ``VDD`` and ``VSS`` at most 3%, ``VDDA`` at most 2%
     - ``VDD`` 0.332 + 1.291 = 1.624%; ``VSS`` 0.342 + 1.772 = 2.114%;
       ``VDDA`` 0.192%
     - a copy of the top's report with 2.4% on ``VSS``: ``VSS: 3.207% over
       3%``; a copy whose ``VDDA`` line could not be read: ``cannot read
       the drop of drop/VDDA`` (r09)
   * - Latency bounds and loop occupancy
     - Largest stage latency in advancing cycles, largest return latency
       less the cycles in which stage 1 holds, largest loop count and queue
       occupancy, over the testbench's twelve runs, and no new vector taken
       while the loop holds its limit
     - stage at most 9 cycles, return at most 8, loop limit 64
     - stage 9 (8 without stalls), return 6, loop 42, queue 5 entries (7
       with its read and prefetch registers); the limit of 64 is out of reach
       (interface specification, Passes and the resubmit loop)
     - ``--stage-bound 8``: ``stage latency 9 exceeds 8 (stalls-11
       u_stage4)`` (r09); ``--loop-limit 40``: ``27 new vectors taken with
       40 or more inside the loop``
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
       control: start x sel 0`` (r09)
   * - Top layout
     - Stage utilization (cells and taps over the rows), plain channels,
       SLVT share, stage order, monitor keep-out, routing layers and pin
       edges. From release 2.1 it also reads each level's scan chains and
       spare map, and checks the names, mix, connections and area of the
       ``eco_spare_`` groups, the distance from every flip-flop and logic
       gate to the nearest group centre (buffers, clock buffers among them,
       delay cells, tie cells, taps, fill and decap left out), and that the
       chains hold every scan flip-flop, spares included, wired in the DEF
       in the file's order
     - utilization 53% +-1; channels at most 12 um; SLVT at most 25% of
       cells; no cell and no other net below M5 in the keep-out. Spares
       take 2.0 to 3.0% of the standard-cell area, every cell stands within
       20 um of a group, and the chains differ by at most 2 flip-flops, keep
       the parities of 2.0 and have buffers only between a port and the end
       flip-flop
     - utilization 52.8%; channels 11.856 to 12.000 um; SLVT 8.3% of the
       top's cells and 1.7% of the block's; keep-out clear
     - the layout of r07: ``stage utilization 55.6% is more than 1.0 points
       from 53.0%``; ``--channel 11.9 --slvt 5`` (r09). The 2.0 layouts,
       which have no spares, fail with 16 faults, among them ``stage: no
       spare cells (no instance begins with eco_spare_)``, ``top: chain
       lengths 707 to 710 differ by more than 2`` and 2,903 chain links
       through hold buffers and repeaters. The top built by the flow of
       a6a1afb fails with ``top reach: remap9682 (AND2x2_ASAP7_75t_SL) at
       402.79 197.78 stands 49.16 um from the nearest group`` (r24)
   * - Timing views
     - Each level's views (``mau_stage`` and ``mau_top``, SS, TT and FF) in
       a wrapper against the routed netlist with its parasitics: input setup
       and hold, clock to output at its latest and earliest, in ``func`` and
       ``shift``
     - at most 3 ps optimistic, at most 10 ps pessimistic
     - largest optimism 0.13 ps; largest pessimism 5.09 ps (the top's
       ``out_ready`` hold at SS), 2.02 ps in the stage
     - a stage view with one hold arc 5 ps lower: ``input hold at in_valid
       is 4.62 ps optimistic in the view, over 3 ps``; one setup arc 20 ps
       higher: ``20.01 ps pessimistic in the view, over 10 ps``
   * - Monitor views
     - The monitor's LEF, Liberty and model against its data sheet: size,
       pin edge, keep-out, latency, setup, hold, clock to output, ``VDDA``
       power, pins and directions
     - the data sheet's figures
     - 9 of 9 figures match
     - a LEF copy with ``done`` off the west edge; a TT Liberty copy with
       ``sel`` setup at 120 ps; a truncated FF Liberty
   * - Port budgets
     - For every port group of both levels, in each mode, the budget outside
       and inside, the delay that the neighbour takes in flat timing and
       the slack left (integration notes, Partition budgets)
     - every budget kept, every group timed
     - least slack +3.8 ps (the top's ``in_*`` hold at FF); every stage group
       kept
     - a top run without its FF parasitics; a limits copy with ``in_*`` at
       400 ps: ``the top's constraints give in_* 380 ps (max) in func, the
       locked limit states 400 ps``

Insertion delay
---------------

From release 2.0 every SRAM clock pin is clocked through a gate of its own
(``mau_sram_clock_gate``, one ``ICGx8DC_ASAP7_75t_R``). Each bank's ``clk``
is driven by ``u_bankN/u_clock_gate/u_icg`` of its stage, and each queue
SRAM's ``wclk`` and ``rclk`` by ``u_queue/g_ram[k].u_ram/u_write_gate/u_icg``
and ``.../u_read_gate/u_icg``. ``make clock-report`` times the flat block at
SS, TT and FF and reports the insertion delay of every sink from the ``clk``
pin, midway between the early and the late arrival. The group table has a
line for the bank pins of each stage, for the queue write pins and for the
queue read pins, beside the flip-flop, port register and monitor groups.

The script traces each of the 42 SRAM clock pins back through buffers and
inverters to the first clock gate. For every pin and corner the report
lists:

.. list-table::
   :header-rows: 1

   * - Column
     - Meaning
   * - clock gate
     - the gate that the trace reached, or ``none`` and the pin where the
       trace ended
   * - buffers
     - buffers and inverters between the gate and the SRAM pin
   * - gate CLK
     - arrival at the gate's ``CLK`` pin
   * - SRAM pin
     - arrival at the SRAM clock pin
   * - delay
     - SRAM pin minus gate ``CLK``
   * - advance
     - mean arrival of the flip-flops of the SRAM's own level (its stage, or
       the top for the queue) minus gate ``CLK``

A summary line for each corner gives the number of gated pins, the smallest
and largest advance and the largest gate delay. The report fails on any of
these limits:

.. list-table::
   :header-rows: 1

   * - Limit
     - Value
     - Corners
   * - every sink
     - at most 595 ps, skew at most 100 ps
     - SS, TT, FF
   * - every flip-flop
     - 545 to 595 ps
     - SS
   * - port registers
     - 560 to 595 ps
     - SS
   * - SRAM pin ahead of its level's flip-flop mean
     - at most 20 ps
     - SS, TT, FF
   * - SRAM pin (``--sram-aim``)
     - at most 590 ps
     - SS
   * - monitor internal clock from the flip-flop mean
     - within 30 ps
     - SS, FF
   * - gate in front of each SRAM pin (``--gated``, on by default)
     - its own gate
     - all

The SRAM limits are taken at the SRAM pin, so they include the gate's
delay. The own gate is found by name, beside the SRAM in its wrapper (for
example ``u_bank0.u_clock_gate.u_icg`` for ``u_bank0.u_ram/clk``). A pin
whose trace ends at the clock port, at a register gate (``mau_clock_gate``)
or at the other port's gate of the same SRAM fails, and register gates never
appear in the SRAM list. Layouts from before 2.0 have no SRAM gates, so you
time them with ``--no-gated``::

    make clock-report CHECKS_STAGE_RUN=<stage run> CHECKS_TOP_RUN=<top run> CLOCK_REPORT_OPTIONS=--no-gated

On the 1.2 sign-off runs the report passes with ``--no-gated`` (SRAM pins
559.7 to 582.9 ps at SS). Without it, it fails on all 42 pins, for example
``SRAM pin u_queue.g_ram[0].u_ram.u_ram/rclk has no clock gate in front (the
trace ends at port clk)``. A copy of the 1.2 netlists and parasitics with an
``ICGx8DC_ASAP7_75t_R`` put in front of every SRAM pin gives gate delays of
40.4 to 44.6 ps at SS and advances of 1.5 to 45.9 ps, and fails on ``SS: 32
SRAM pins later than the aim of 590 ps, latest u_stage2/u_bank5.u_ram/clk at
612.3 ps``, because the 1.2 tree was not built for the gates. With
``g_ram[0]``'s ``rclk`` moved onto its write gate it fails on ``SRAM pin
u_queue.g_ram[0].u_ram.u_ram/rclk is clocked through
u_queue.g_ram[0].u_ram.u_write_gate.u_icg (ICGx8DC_ASAP7_75t_R), not its own
gate u_queue.g_ram[0].u_ram.u_read_gate.u_icg``.

Clock windows at SS
-------------------

The first top layout (r07) missed the port-register window of the
implementation plan (Clocking), and r08 rebuilt the tree on
extraction-based estimates. That tree left the latest sink, a flip-flop of
the queue, 2.7 ps inside the 595 ps cap. The tree of r11 aims the top's
flip-flops 6 ps earlier than the stages and repairs setup as ``func`` does
(see the run record).

.. list-table::
   :header-rows: 1

   * - Figure
     - r07
     - r08
     - r11
   * - every sink at SS (ps)
     - 519.3 to 558.1
     - 557.0 to 592.3
     - 558.5 to 587.9
   * - top flip-flops at SS (ps)
     - 519.3 to 547.7
     - 568.8 to 592.3
     - 563.2 to 587.9
   * - port registers at SS (ps)
     - 533.3 to 547.6
     - 575.0 to 591.4
     - 564.6 to 581.3
   * - skew at SS, TT and FF (ps)
     - 38.7, 34.2, 33.1
     - 35.3, 25.9, 24.2
     - 29.4, 30.2, 31.4
   * - flat ``func`` setup at SS (ps)
     - +28.5
     - +76.5
     - +22.5
   * - flat hold at FF (ps)
     - +9.7
     - +8.8
     - +3.8

LEF pins
--------

The chip takes release 2.0 by swapping the block's views, so the outline,
the pin names and the pin shapes must equal those of release 1.0.
``make lef-pins`` compares the hand-off LEF (``build/handoff/mau_top.lef``)
with the 1.0 LEF, kept as ``views/1.0/mau_top.lef`` (from commit c40b495)
because ``views/`` holds the current release's views. It compares:

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - ``CLASS``, ``SIZE`` and ``ORIGIN`` of the macro
     - equal (a missing ``ORIGIN`` counts as ``0 0``)
   * - pin names
     - the same set, so a renamed, added or removed pin fails
   * - ``DIRECTION``, ``USE`` and number of ports of each pin
     - equal
   * - port shapes of each pin
     - the same set of layers with their ``RECT``, ``POLYGON``, ``PATH`` and
       ``VIA`` shapes, in any order, and the same definition of each via
   * - ``OBS`` and other statements (``FOREIGN``, ``SHAPE``, antenna figures)
     - listed as notes, never a fault

The order of the pin blocks does not matter, so a pin that only stands
elsewhere in the file passes. The check fails on a file that is missing,
empty or cut short, and on any line of the macro, a pin, a port or the
blockage that it cannot read. The report goes to
``build/reports/lef_pins.txt`` with the verdict and the number of pins and
shapes compared (586 pins and 776 shapes for 1.0). ``LEF_PINS_REFERENCE``
names another reference and ``LEF_PINS_OPTIONS`` passes further options.

The check passes on the 1.0 LEF against itself, on the hand-off LEFs of 1.0
and 1.2 and on a copy with the ``clk`` pin block moved to the end of the
macro. It was seen to fail on a copy with ``clk`` shifted by one M5 track
(0.048 um) and on a copy with ``in_ready`` renamed:

.. code-block:: text

    pin clk (line 71): M5 RECT 234.000 0 234.024 0.084 is not in the reference
    pin clk (line 71): reference's M5 RECT 233.952 0 233.976 0.084 is missing
    pin in_rdy (line 2255) is not in the reference
    pin in_ready of the reference (line 2255) is missing

Margins and limits of the checks
--------------------------------

Several figures stand at or near their limits:

- The latest sink at SS is 2.1 ps inside 590 ps, the aim of the tree, and
  7.1 ps inside the chip's cap of 595 ps.
- The channels between stages 1 and 2 and between stages 3 and 4 are
  exactly 12.000 um wide.
- The stage latency is 9 cycles, the bound, when a vector waits in the input
  skid's second entry.
- Flat hold at FF is +3.8 ps, at the parser link's inputs. Flat, the mean
  clock arrival that the port budgets count from includes the stages'
  flip-flops, so flat and per-level slacks differ. Against the chip's clock
  these inputs keep +46.2 ps.
- The top's own setup is +17.4 ps at SS, at ``out_ready`` into a clock gate
  of the output skid.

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
