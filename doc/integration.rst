Integration notes
=================

Kanjiroba-MAU is delivered as one hardened block, ``mau_top``, 449.604 x
204.120 um, that abuts the parser on its west edge and reaches the deparser
across a channel on its east edge. This note tells you what the block
expects from the chip around it and which views describe it. The ports, the
vector format and the configuration commands are in the interface
specification, and the floorplan and clocking in the implementation plan.
Figures named with a run come from that run's record in ``runs/``.

Views
-----

``make handoff`` gathers every view of the signed-off block in
``build/handoff`` and lists them, with a digest of each, in ``list.txt``. It
runs at the end of ``make signoff``, which rebuilds everything from a clean
checkout. The block's LEF and timing views are also committed in ``views/``
and compared with the rebuilt ones by sign-off.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Rebuilt by
   * - layout, with the four stages and every standard cell merged
     - ``mau_top.gds``
     - ``make gds-top``
   * - abstract: outline, signal pins, obstructions on M1 to M9, supply pins
     - ``mau_top.lef`` (``views/mau_top.lef``)
     - ``make handoff-views``
   * - timing views at SS, TT and FF
     - ``mau_top_SS.lib``, ``_TT``, ``_FF`` (also in ``views/``)
     - ``make handoff-views``
   * - final netlists of the top and of the stage
     - ``mau_top.v``, ``mau_stage.v``
     - ``make gds-top``, ``make gds-stage``
   * - parasitics of both levels at each corner
     - ``spef/mau_top_SS.spef`` and the rest
     - the whole sign-off of each level
   * - constraints of each mode
     - ``sdc/mau_top_func.sdc``, ``sdc/mau_top_shift.sdc``
     - committed in ``constraints/chip``
   * - insertion delay and monitor interface
     - ``reports/clock_insertion.txt``, ``reports/monitor_interface.txt``
     - ``make clock-report``, ``make monitor-report``

The queue SRAMs (``fakeregfile_64x64``) and the monitor (``tv_monitor``)
have no layout and stay black boxes in the GDS, as in sign-off's DRC and
LVS. The bank SRAMs (``fakeram_256x64``) inside the stages are black boxes
too. The final netlists leave out taps, fill and decaps. The kit has one
set of extraction rules, so the three corners' parasitics are equal.

Each timing view was written in a session of its own corner, from
constraints without port drivers and with ``scan_en`` free, so one view
holds the arcs of both modes: those of ``in_*``, ``out_*`` and ``rst_n``
are the ``func`` mode's (``scan_en`` low), and those of the scan ports the
``shift`` mode's. The minimum clock-to-output delays stand in the timing
groups with an ``sdf_cond``. The setup and hold arcs already hold the
block's 5% on-chip variation, while the clock-to-output arcs do not. The
timing view check (``make timing-model``, r12) times the views against the
routed netlists. The largest difference is at ``out_ready``, whose view asks
for 5.09 ps more hold than the netlist at SS, because the layout tool that
wrote it times one cell of that path faster than the sign-off timer does.
The views are nowhere more than 0.13 ps optimistic.

The chip's constraints set the corner by ``mau_corner`` (SS by default),
clock ``clk`` at the mode's period and time the vector links against a
virtual clock at the chip's latency of that corner.

Release 1.1
~~~~~~~~~~~

Release 1.1 adds table read-back (opcode 7) by a functional ECO on the
routed layouts of 1.0. Ports, pins, outline, placement and clock tree are
those of 1.0, so the LEF of 1.1 equals that of 1.0 line for line, and only
the timing views and the netlists change. ``make handoff`` writes the set of
1.1 in ``build/eco/handoff`` beside the set of 1.0 in ``build/handoff``, and
``views/1.1/`` holds the committed LEF and timing views of 1.1, which its
sign-off compares with the rebuilt ones (``make eco-update-views`` renews
them). Software must treat opcode 7 as malformed on a block of release 1.0.

Release 1.2
~~~~~~~~~~~

Release 1.2 has the function of 1.1. Its read-back ECO keeps every clock
net's wires and vias of 1.0 at both levels, and a power recovery stage then
swaps cells with spare slack to a higher threshold voltage of the same
footprint. Ports, pins, outline, placement and clock tree are those of 1.0,
so the LEF of 1.2 has the lines of 1.0's LEF, with the ``VDD`` and ``VSS``
pin blocks earlier in the file, and only the timing views and the netlists
change. Release 1.2 is not signed off: its power goal is missed (301.58 mW
against 295.5 mW at TT), and release 1.1 remains the signed-off release. ``make handoff`` writes the set of 1.2 in
``build/rel12/handoff`` beside the set of 1.0, and ``views/1.2/`` holds the
committed LEF and timing views of 1.2 (``make eco-update-views`` renews
them). Release 1.1 is rebuilt from its own commit, 298973e.

Edges and pins
--------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
   * - west, against the parser
     - ``in_valid``, ``in_data``, ``in_pass``, ``in_flags``, ``in_ready``
     - M4 and M6
   * - east, across a channel to the deparser
     - ``out_valid``, ``out_data``, ``out_pass``, ``out_flags``,
       ``out_ready``
     - M4 and M6
   * - south, near the middle
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[15:0]``,
       ``scan_out[15:0]``
     - M5
   * - over the block
     - ``VDD`` and ``VSS`` straps, ``VDDA`` straps over the monitor gap
     - M9 (``VDDA`` M8 and M9)

Bit k of a vector input stands at the same height as bit k of the matching
output, so the west edge abuts the parser's matching pins. The block routes
signals on M2 to M7 and keeps M8 and M9 for its supply mesh. The M8
straps of ``VDD`` and ``VSS`` lie under the obstruction, and the chip joins
the block on M9.

Clock and reset
---------------

``clk`` enters near the middle of the south edge. The chip's clock plan
balances the block at an insertion delay of 595 ps at SS, and the block's
tree puts every sink at most 590 ps at SS and its port registers between
560 and 595 ps, so that the port budgets below hold against that latency.
By sign-off's extraction (``make clock-report``, r12):

.. list-table::
   :header-rows: 1

   * - Sinks
     - SS
     - TT
     - FF
   * - every flip-flop, SRAM clock pin and the monitor
     - 558.5 to 587.9 ps
     - 412.5 to 442.7 ps
     - 327.5 to 358.9 ps
   * - port registers
     - 564.6 to 581.3 ps
     - 417.5 to 434.8 ps
     - 332.5 to 351.0 ps
   * - skew over every sink
     - 29.4 ps
     - 30.2 ps
     - 31.4 ps

The vector links, timed flat against a clock at 595 ps (SS), 444 ps (TT)
and 358 ps (FF), meet setup by 36.9 ps and hold by 14.6 ps (r12). If your
tree reaches the block at another latency at TT or FF, time the links again
with ``make flat-timing`` or with the chip's constraints. ``rst_n`` is
asynchronous at the pin and is synchronized inside the block. The block is
in reset two cycles after ``rst_n`` is sampled low and leaves reset two
cycles after it is sampled high, and the stages follow two cycles later.
Through the timing view, the one-period bound on ``rst_n`` includes the
block's clock latency, which is folded into the view's arc.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Input delay
     - Output delay
     - Driver
     - Load
   * - ``in_*``
     - func
     - 380 ps
     - 380 ps
     - BUFx4_ASAP7_75t_R
     - 2 fF
   * - ``out_*``
     - func
     - 470 ps
     - 470 ps
     - BUFx4_ASAP7_75t_R
     - 8 fF
   * - ``scan_in*``, ``scan_out*``
     - shift
     - 1.0 ns
     - 1.0 ns
     - BUFx4_ASAP7_75t_R
     - 4 fF
   * - other ports
     - both
     - none
     - none
     - BUFx4_ASAP7_75t_R
     - 4 fF

Delays count from the mean clock arrival at the block's registers.

Partition budgets
-----------------

The stage partition ``mau_stage`` is hardened once, placed four times
(``u_stage1`` to ``u_stage4``) and signed off on its own, with a budget at
every port for the logic on the other side of it. A budget counts from the
mean clock arrival at the registers of the port's own level. A stage gives
60% of the period to the outside of each port (565.8 ps of 943 ps in
``func``, 2,400 ps of 4.0 ns in ``shift``) and keeps the rest, less the
28 ps of setup uncertainty, for itself. For hold, the outside of a stage
input may be as short as 0 ps, and a stage output holds its value 50 ps past
the stage's mean clock, so the outside of an output may be as short
as -50 ps. The top's budgets are its locked limits, and the top's constraints
carry them. Where the limits name no figure for a mode, the top's sign-off
settings keep the ``func`` budgets of the vector ports in ``shift`` and give
the scan ports a quarter of the period in ``func``.

The tables below set these budgets against flat timing of the whole block
on the sign-off parasitics, with setup at SS and hold at FF. They are
written by ``make port-budgets`` (r12).

For a stage port, the neighbour is the stage on the other side of the link,
or the top's logic where the port faces it (the inputs of ``u_stage1``, the
outputs of ``u_stage4``, and ``rst_n`` and the scan chains of every copy).
The neighbour's delay is what it takes outside the stage's pin:

- at an input, the arrival at the pin;
- at an output, the delay from the pin to the capturing register, with that
  register's setup or hold time and its clock's offset from the stage's mean.

Both count from the late mean clock arrival at the stage's registers for
setup and from the early one for hold, as a budget with a reference register
does. A port keeps to its budget while the neighbour's delay stays at or
below the outside budget for setup and at or above it for hold. The timer
keeps no times at a hierarchical pin, so the pin is read at the stage's own
cell on its net (the input buffer or the output driver), and the short wire
between the two is counted to the neighbour. Each row gives the copy whose
neighbour comes nearest its budget, with the worst flat slack through that
copy's port group. ``stage_id`` is tied at the top (0 for ``u_stage1`` to 3
for ``u_stage4``) and ``scan_en`` is held by case analysis in both modes, so
neither has a timed path, and their values are checked instead. In the
hold rows, Inside is the least delay that the stage itself must add: the
8 ps of hold uncertainty less the outside's minimum.

.. list-table:: Stage port budgets (ps)
   :header-rows: 1

   * - Ports
     - Mode
     - Outside
     - Inside
     - Derived from
     - Neighbour
     - Slack
     - Run
   * - ``in_*``
     - func, setup (SS)
     - 565.8
     - 349.2
     - 60% of the period outside
     - 438.8 (``u_stage1``)
     - +161.1
     - r12
   * - ``in_*``
     - func, hold (FF)
     - 0
     - 8
     - 0 ps from the mean clock
     - 54.4 (``u_stage1``)
     - +68.0
     - r12
   * - ``in_*``
     - shift, setup (SS)
     - 2,400
     - 1,572
     - 60% of the period outside
     - 438.8 (``u_stage1``)
     - +3,218.1
     - r12
   * - ``in_*``
     - shift, hold (FF)
     - 0
     - 8
     - 0 ps from the mean clock
     - 54.4 (``u_stage1``)
     - +68.0
     - r12
   * - ``in_ready``
     - func, setup (SS)
     - 565.8
     - 349.2
     - 60% of the period outside
     - 392.2 (``u_stage1``)
     - +280.1
     - r12
   * - ``in_ready``
     - func, hold (FF)
     - -50
     - 58
     - held 50 ps past the mean clock
     - 57.0 (``u_stage4``)
     - +116.0
     - r12
   * - ``in_ready``
     - shift, setup (SS)
     - 2,400
     - 1,572
     - 60% of the period outside
     - 392.2 (``u_stage1``)
     - +3,337.1
     - r12
   * - ``in_ready``
     - shift, hold (FF)
     - -50
     - 58
     - held 50 ps past the mean clock
     - 57.0 (``u_stage4``)
     - +116.0
     - r12
   * - ``out_*``
     - func, setup (SS)
     - 565.8
     - 349.2
     - 60% of the period outside
     - 475.6 (``u_stage4``)
     - +203.9
     - r12
   * - ``out_*``
     - func, hold (FF)
     - -50
     - 58
     - held 50 ps past the mean clock
     - -26.1 (``u_stage4``)
     - +64.6
     - r12
   * - ``out_*``
     - shift, setup (SS)
     - 2,400
     - 1,572
     - 60% of the period outside
     - 475.6 (``u_stage4``)
     - +3,260.9
     - r12
   * - ``out_*``
     - shift, hold (FF)
     - -50
     - 58
     - held 50 ps past the mean clock
     - -26.1 (``u_stage4``)
     - +64.6
     - r12
   * - ``out_ready``
     - func, setup (SS)
     - 565.8
     - 349.2
     - 60% of the period outside
     - 417.5 (``u_stage4``)
     - +181.3
     - r12
   * - ``out_ready``
     - func, hold (FF)
     - 0
     - 8
     - 0 ps from the mean clock
     - 71.0 (``u_stage4``)
     - +86.7
     - r12
   * - ``out_ready``
     - shift, setup (SS)
     - 2,400
     - 1,572
     - 60% of the period outside
     - 417.5 (``u_stage4``)
     - +3,238.3
     - r12
   * - ``out_ready``
     - shift, hold (FF)
     - 0
     - 8
     - 0 ps from the mean clock
     - 71.0 (``u_stage4``)
     - +86.7
     - r12
   * - ``rst_n``
     - func, setup (SS)
     - 565.8
     - 349.2
     - 60% of the period outside
     - 462.2 (``u_stage4``)
     - +173.6
     - r12
   * - ``rst_n``
     - func, hold (FF)
     - 0
     - 8
     - 0 ps from the mean clock
     - 140.4 (``u_stage1``)
     - +172.7
     - r12
   * - ``rst_n``
     - shift, setup (SS)
     - 2,400
     - 1,572
     - 60% of the period outside
     - 462.2 (``u_stage4``)
     - +3,230.6
     - r12
   * - ``rst_n``
     - shift, hold (FF)
     - 0
     - 8
     - 0 ps from the mean clock
     - 140.4 (``u_stage1``)
     - +172.7
     - r12
   * - ``stage_id*``
     - func
     - none
     - none
     - tied at the top
     - constant
     - none
     - r12
   * - ``stage_id*``
     - shift
     - none
     - none
     - tied at the top
     - constant
     - none
     - r12
   * - ``scan_en``
     - func
     - none
     - none
     - held by case analysis
     - constant
     - none
     - r12
   * - ``scan_en``
     - shift
     - none
     - none
     - held by case analysis
     - constant
     - none
     - r12
   * - ``scan_in*``
     - func, setup (SS)
     - 565.8
     - 349.2
     - 60% of the period outside
     - 273.4 (``u_stage4``)
     - +380.9
     - r12
   * - ``scan_in*``
     - func, hold (FF)
     - 0
     - 8
     - 0 ps from the mean clock
     - 13.0 (``u_stage2``)
     - +15.1
     - r12
   * - ``scan_in*``
     - shift, setup (SS)
     - 2,400
     - 1,572
     - 60% of the period outside
     - 1,037.6 (``u_stage4``)
     - +2,673.6
     - r12
   * - ``scan_in*``
     - shift, hold (FF)
     - 0
     - 8
     - 0 ps from the mean clock
     - 13.0 (``u_stage2``)
     - +15.1
     - r12
   * - ``scan_out*``
     - func, setup (SS)
     - 565.8
     - 349.2
     - 60% of the period outside
     - 345.1 (``u_stage3``)
     - +363.0
     - r12
   * - ``scan_out*``
     - func, hold (FF)
     - -50
     - 58
     - held 50 ps past the mean clock
     - 27.8 (``u_stage4``)
     - +114.0
     - r12
   * - ``scan_out*``
     - shift, setup (SS)
     - 2,400
     - 1,572
     - 60% of the period outside
     - 1,109.3 (``u_stage3``)
     - +2,655.7
     - r12
   * - ``scan_out*``
     - shift, hold (FF)
     - -50
     - 58
     - held 50 ps past the mean clock
     - 27.8 (``u_stage4``)
     - +114.0
     - r12


The top's neighbours (the parser, the deparser and the scan tester) lie
outside the block, so this table gives the delay taken inside the block
instead, as the constraints count it: the inside budget less the flat slack
for setup, and the slack plus the 8 ps of hold uncertainty for hold.
``rst_n`` is asynchronous at the pin and is bounded to one period into the
first flip-flop of its synchronizer, with its hold check cut.

.. list-table:: Top port budgets (ps)
   :header-rows: 1

   * - Ports
     - Mode
     - Outside
     - Inside
     - Derived from
     - Inside delay
     - Slack
     - Run
   * - ``in_*``
     - func, setup (SS)
     - 380
     - 535
     - locked limit
     - 417.6
     - +117.4
     - r12
   * - ``in_*``
     - func, hold (FF)
     - 0
     - 8
     - locked limit
     - 11.8
     - +3.8
     - r12
   * - ``in_*``
     - shift, setup (SS)
     - 380
     - 3,592
     - sign-off setting
     - 417.6
     - +3,174.4
     - r12
   * - ``in_*``
     - shift, hold (FF)
     - 0
     - 8
     - sign-off setting
     - 11.8
     - +3.8
     - r12
   * - ``in_ready``
     - func, setup (SS)
     - 380
     - 535
     - locked limit
     - 382.3
     - +152.7
     - r12
   * - ``in_ready``
     - func, hold (FF)
     - 0
     - 8
     - locked limit
     - 64.9
     - +56.9
     - r12
   * - ``in_ready``
     - shift, setup (SS)
     - 380
     - 3,592
     - sign-off setting
     - 382.3
     - +3,209.7
     - r12
   * - ``in_ready``
     - shift, hold (FF)
     - 0
     - 8
     - sign-off setting
     - 64.9
     - +56.9
     - r12
   * - ``out_*``
     - func, setup (SS)
     - 470
     - 445
     - locked limit
     - 307.3
     - +137.7
     - r12
   * - ``out_*``
     - func, hold (FF)
     - 0
     - 8
     - locked limit
     - 72.8
     - +64.8
     - r12
   * - ``out_*``
     - shift, setup (SS)
     - 470
     - 3,502
     - sign-off setting
     - 307.3
     - +3,194.7
     - r12
   * - ``out_*``
     - shift, hold (FF)
     - 0
     - 8
     - sign-off setting
     - 72.8
     - +64.8
     - r12
   * - ``out_ready``
     - func, setup (SS)
     - 470
     - 445
     - locked limit
     - 422.5
     - +22.5
     - r12
   * - ``out_ready``
     - func, hold (FF)
     - 0
     - 8
     - locked limit
     - 33.3
     - +25.3
     - r12
   * - ``out_ready``
     - shift, setup (SS)
     - 470
     - 3,502
     - sign-off setting
     - 422.5
     - +3,079.5
     - r12
   * - ``out_ready``
     - shift, hold (FF)
     - 0
     - 8
     - sign-off setting
     - 33.3
     - +25.3
     - r12
   * - ``rst_n``
     - func, setup (SS)
     - 0
     - 943
     - bound of one period
     - 82.2
     - +860.8
     - r12
   * - ``rst_n``
     - func, hold (FF)
     - none
     - none
     - hold cut
     - none
     - none
     - r12
   * - ``rst_n``
     - shift, setup (SS)
     - 0
     - 943
     - bound of one period
     - 82.2
     - +860.8
     - r12
   * - ``rst_n``
     - shift, hold (FF)
     - none
     - none
     - hold cut
     - none
     - none
     - r12
   * - ``scan_en``
     - func
     - none
     - none
     - held by case analysis
     - constant
     - none
     - r12
   * - ``scan_en``
     - shift
     - none
     - none
     - held by case analysis
     - constant
     - none
     - r12
   * - ``scan_in*``
     - func, setup (SS)
     - 235.75
     - 679.25
     - sign-off setting
     - 306.1
     - +373.2
     - r12
   * - ``scan_in*``
     - func, hold (FF)
     - 0
     - 8
     - sign-off setting
     - 12.4
     - +4.4
     - r12
   * - ``scan_in*``
     - shift, setup (SS)
     - 1,000
     - 2,972
     - locked limit
     - 306.1
     - +2,665.9
     - r12
   * - ``scan_in*``
     - shift, hold (FF)
     - 0
     - 8
     - locked limit
     - 12.4
     - +4.4
     - r12
   * - ``scan_out*``
     - func, setup (SS)
     - 235.75
     - 679.25
     - sign-off setting
     - 511.1
     - +168.1
     - r12
   * - ``scan_out*``
     - func, hold (FF)
     - 0
     - 8
     - sign-off setting
     - 122.0
     - +114.0
     - r12
   * - ``scan_out*``
     - shift, setup (SS)
     - 1,000
     - 2,972
     - locked limit
     - 511.1
     - +2,460.9
     - r12
   * - ``scan_out*``
     - shift, hold (FF)
     - 0
     - 8
     - locked limit
     - 122.0
     - +114.0
     - r12

Supplies
--------

``VDD`` and ``VSS`` come from flip-chip bumps on a 50 um grid, and the
block's M8 and M9 mesh is laid out under that assumption until the chip's
bump map exists. Sign-off feeds each rail at the points of its straps under
each assumed bump (``signoff/mau_top.power.toml``, written by the grid
step). ``VDDA`` feeds only the monitor, from two bumps of its own in the gap
between stages 2 and 3, and must not be joined to ``VDD``. The static IR
drop is held to 2.0% inside the top level and 1.0% inside each stage, 3% in
all, and ``VDDA`` to 2%. The measured sums are 1.624% on ``VDD``, 2.114% on
``VSS`` and 0.192% on ``VDDA`` (r12). If your bumps differ, the drop must be
judged again.

Power by supply
~~~~~~~~~~~~~~~

Average power at TT (0.70 V, 25 C) on the testbench's workload, release
1.2, from the whole sign-off runs of ``mau_stage-rel12`` and
``mau_top-rel12`` (r19; ``make analysis-power`` splits them). The standard
cells' figure is sign-off's power of the placed cells with the workload's
activity. The SRAM rows are the specification's allowances, 2.5 mW a
256x64 bank and 1.2 mW a 64x64 queue SRAM, since the SRAMs' models carry no
measured power. The monitor's row is its data sheet's 0.4 mW.

.. list-table:: Average power at TT on the workload by supply, release 1.2 (mW)
   :header-rows: 1

   * - Supply
     - Part
     - One stage
     - Block (``mau_top``)
     - Source
   * - ``VDD``
     - standard cells: clock network, registers, logic and repair buffers
     - 19.84 (3.62, 8.61, 7.61)
     - 88.72 (4 stages 79.34, top 9.38)
     - sign-off, r19
   * - ``VDD``
     - table banks, 8 a stage
     - 20.00
     - 80.00
     - specification's allowance
   * - ``VDD``
     - queue SRAMs, 5
     - \-
     - 6.00
     - specification's allowance
   * - ``VDD``
     - total
     - 39.84
     - 174.72
     -
   * - ``VDDA``
     - monitor
     - \-
     - 0.40
     - monitor's data sheet

Sign-off's ``power_mw`` is 64.037 mW a stage and 301.58 mW for the block
(r19). It adds each macro's allowance to the power of the macro's own
Liberty model: 24.20 mW for a stage's banks, 29.25 mW for the queue SRAMs
and 0.40 mW for the monitor's view, which states the data sheet's current
as leakage. The table above counts each macro once. ``VDD`` and ``VSS``
carry the same current; ``VDDA`` returns on ``VSS``.

Monitor
-------

The thermal and voltage monitor is a black box of 24 x 24 um in the gap
between stages 2 and 3. A keep-out of 6 um around it holds no cells and no
routing below M5, and the top's signals cross it on M7 only. The block's
views of the monitor (LEF, Liberty for SS, TT and FF, and a behavioural
model) are written from its data sheet, and ``make monitor-views`` checks
them against these figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Data sheet
     - View
   * - size
     - 24 x 24 um
     - LEF, Liberty area
   * - signal pins
     - west edge
     - LEF
   * - keep-out
     - 6 um, no cells, no routing below M5
     - floorplan script and top layout check
   * - internal clock latency
     - 110 ps at every corner
     - Liberty clock tree path
   * - setup and hold of ``start`` and ``sel``
     - 150 ps and 30 ps
     - Liberty
   * - clock to ``code``
     - 380 ps
     - Liberty and model
   * - ``VDDA`` power
     - 0.4 mW
     - Liberty leakage and the top's limits

The monitor's owners must confirm these readings, which the project
assumes:

- the pin names ``clk``, ``start``, ``sel``, ``code[11:0]``, ``done``,
  ``VDDA`` and ``VSS``, the signal pins on M5 at a 1.28 um pitch on the west
  edge, and ``VDDA`` and ``VSS`` as M7 straps across the body;
- that the keep-out bars cells and M1 to M4 only, so that M5 and above may
  cross it, as the top's M7 signals and the M8 and M9 supplies do;
- that the 110 ps latency, the setup, hold and clock-to-output figures hold
  at every corner and are measured at the ``clk`` pin, at both 1.06 GHz and
  the 250 MHz of shift;
- that a conversion starts when ``start`` is sampled high, ``sel`` 0 selects
  temperature and 1 voltage, and a start during a conversion is ignored;
- that ``done`` is glitch-free, falls within 40 ns of the start, rises at
  most 1,500 ns later and may power up low, and that ``code`` is stable
  while ``done`` is high;
- that the pins' input capacitances, transition limits and the ``code``
  drive of the Liberty views are right;
- that ``VDDA`` draws 0.4 mW as a steady current with no peak during a
  conversion, sits at the core's voltage and shares ``VSS`` with the core;
- that the pins need no antenna or ESD protection beyond the block's, since
  the LEF gives no antenna areas and nothing in the block checks them.

Scan
----

The block has sixteen scan chains. ``scan_en`` high shifts every chain at up
to 250 MHz, opens every clock gate and holds every SRAM disabled. Chains 0
to 3 run through the top level (707 to 709 flip-flops each), and chains 4
to 15 through the stages, three a stage, of 2,016 or 2,017 flip-flops.
The scan flip-flops drive their inverted output into the next, so a chain
inverts the shifted data once for each flip-flop it holds, and a chain of
odd length (chains 1 to 3, and every stage chain of 2,017) delivers the
complement of what entered.

Estimates and what is not checked
---------------------------------

The bank and queue SRAMs have typical views only, timed with 10% derates at
every corner. Every slack of a path through an SRAM pin, the insertion
figures at SRAM clock pins and the SRAM lead are therefore estimates, and
they bind the setup and hold slack, the insertion cap, the skew and the
SRAM lead of 20 ps. The monitor's figures are the data sheet's, not
measured.

Sign-off's DRC reads a sample of windows at each level, and its LVS traces
metal and vias to the cells' pins without extracting devices, because the
kit has no LVS deck. The SRAMs and the monitor are black boxes in both.
Antennas are not checked, because the kit has no antenna rules.
