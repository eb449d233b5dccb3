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
   * - scan chains of the block, from ``scan_in`` to ``scan_out`` with
       every flip-flop by its full name
     - ``scan_chains.txt``
     - ``make handoff``
   * - spare cells of each level with their places
     - ``spare_map_mau_top.tsv``, ``spare_map_mau_stage.tsv``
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
timing view check (``make timing-model``) times the views against the
routed netlists. The views time each input of a gate on its own, as
sign-off does; the layout tool's default reading of inputs on one net as
switching together would shorten some early delays. In release 2.1 the
views are nowhere more than 0.21 ps optimistic and 9.51 ps pessimistic
(r25; the pessimism is the top's setup at ``scan_in[2]`` in ``shift``,
9.51, 4.19 and 2.79 ps at SS, TT and FF, and every other figure is within
1.03 ps), in release 2.0 0.23 ps and 1.09 ps (r21).

The chip's constraints set the corner by ``mau_corner`` (SS by default),
clock ``clk`` at the mode's period and time the vector links against a
virtual clock at the chip's latency of that corner.

Release 2.1
~~~~~~~~~~~

Release 2.1 has the function and RTL of release 2.0 and adds spare cells to
both levels for a metal-only ECO. It was built again from RTL to GDS on the
floorplan of 1.0. Outline, pin names, pin places and shapes, supplies and
modes are unchanged, and the LEF equals that of 1.0 (``make lef-pins``).
Every scan chain changes its order and length, so with the GDS, timing
views and parasitics you also swap both netlists and the scan description
(``scan_chains.txt``, Scan below). The stage's boundary hold budget changed
(Partition budgets below), which the chip does not see: the block's own
ports keep their budgets.

The spares stand in groups named ``eco_spare_g<group>_<role><index>``: 35
groups in each stage and 38 at the top. A stage group holds four scan
flip-flops behind a register clock gate of its own, two each of NAND2, NOR2,
AOI22 and OAI22, an XOR2 and an XNOR2, four inverters, two buffers and a
tie-high and tie-low cell. A top group holds half of that. The gate's enable
is tied high and its test enable is ``scan_en``, so the spare flip-flops are
clocked every cycle until an ECO moves the enable in metal. The spare logic
inputs are tied low and their outputs are open. Every flip-flop and logic
gate is within 20 um of a group (at most 15.50 um in a stage and 17.63 um at
the top, r25), and the spare maps of both levels list
each cell with its place (``spare_map_mau_top.tsv`` and
``spare_map_mau_stage.tsv`` in the hand-off).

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
balances the block at an insertion delay of 595 ps at SS. The block's tree is
to put every sink at most 595 ps at SS and its port registers between 560
and 595 ps, so that the port budgets below hold against that latency.
Release 2.1 meets both: its latest sink, a register of the top's monitor
control, is at 588.1 ps at SS, its port registers at 562.6 to 576.7 ps,
and no SRAM clock pin leads its level's flip-flops' mean by more than
16.7 ps (FF) against 20 ps; the queue SRAMs follow the top's mean by about
6 ps at SS. By sign-off's extraction (``make clock-report``, r25):

.. list-table::
   :header-rows: 1

   * - Sinks
     - SS
     - TT
     - FF
   * - every flip-flop, SRAM clock pin and the monitor
     - 558.3 to 588.1 ps
     - 409.9 to 443.9 ps
     - 323.1 to 361.0 ps
   * - port registers
     - 562.6 to 576.7 ps
     - 423.6 to 435.4 ps
     - 343.1 to 354.5 ps
   * - skew over every sink
     - 29.8 ps
     - 34.0 ps
     - 37.8 ps

The vector links, timed flat against a clock at 595 ps (SS), 444 ps (TT)
and 358 ps (FF), meet setup by 17.0 ps and hold by 18.8 ps (r25). If
your tree reaches the block at another latency at TT or FF, time the links
again with ``make flat-timing`` or with the chip's constraints. ``rst_n`` is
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
28 ps of setup uncertainty, for itself. For hold, every level boundary
shares one budget: a stage output holds its value H = 30 ps past the stage's
mean clock, and a stage input may change H - D = 14 ps after it, so the
outside of an output may be as short as -30 ps and that of an input 14 ps.
D = 16 ps covers the lateness of the receiving level's clock over the
driving level's in flat hold timing, with on-chip variation and common-path
credit, at every boundary, direction, corner and mode, with 2 ps of margin
(``make boundary-hold``; table below). Release 2.0 used 50 ps and 0 ps. The top's budgets are its locked limits, and the top's constraints
carry them. Where the limits name no figure for a mode, the top's sign-off
settings keep the ``func`` budgets of the vector ports in ``shift`` and give
the scan ports a quarter of the period in ``func``.

The tables below set these budgets against flat timing of the whole block
on the sign-off parasitics, with setup at SS and hold at FF. They are
written by ``make port-budgets`` (r25).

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
     - 402.1 (``u_stage1``)
     - +193.6
     - r25
   * - ``in_*``
     - func, hold (FF)
     - 14
     - -6
     - 14 ps from the mean clock
     - 46.5 (``u_stage1``)
     - +39.7
     - r25
   * - ``in_*``
     - shift, setup (SS)
     - 2,400
     - 1,572
     - 60% of the period outside
     - 402.1 (``u_stage1``)
     - +3,250.6
     - r25
   * - ``in_*``
     - shift, hold (FF)
     - 14
     - -6
     - 14 ps from the mean clock
     - 46.5 (``u_stage1``)
     - +39.7
     - r25
   * - ``in_ready``
     - func, setup (SS)
     - 565.8
     - 349.2
     - 60% of the period outside
     - 327.6 (``u_stage1``)
     - +353.7
     - r25
   * - ``in_ready``
     - func, hold (FF)
     - -30
     - 38
     - held 30 ps past the mean clock
     - 16.3 (``u_stage2``)
     - +72.2
     - r25
   * - ``in_ready``
     - shift, setup (SS)
     - 2,400
     - 1,572
     - 60% of the period outside
     - 327.6 (``u_stage1``)
     - +3,410.7
     - r25
   * - ``in_ready``
     - shift, hold (FF)
     - -30
     - 38
     - held 30 ps past the mean clock
     - 16.3 (``u_stage2``)
     - +72.2
     - r25
   * - ``out_*``
     - func, setup (SS)
     - 565.8
     - 349.2
     - 60% of the period outside
     - 503.1 (``u_stage4``)
     - +198.5
     - r25
   * - ``out_*``
     - func, hold (FF)
     - -30
     - 38
     - held 30 ps past the mean clock
     - 3.0 (``u_stage4``)
     - +69.9
     - r25
   * - ``out_*``
     - shift, setup (SS)
     - 2,400
     - 1,572
     - 60% of the period outside
     - 503.1 (``u_stage4``)
     - +3,255.5
     - r25
   * - ``out_*``
     - shift, hold (FF)
     - -30
     - 38
     - held 30 ps past the mean clock
     - 3.0 (``u_stage4``)
     - +69.9
     - r25
   * - ``out_ready``
     - func, setup (SS)
     - 565.8
     - 349.2
     - 60% of the period outside
     - 463.8 (``u_stage4``)
     - +142.1
     - r25
   * - ``out_ready``
     - func, hold (FF)
     - 14
     - -6
     - 14 ps from the mean clock
     - 64.0 (``u_stage3``)
     - +72.1
     - r25
   * - ``out_ready``
     - shift, setup (SS)
     - 2,400
     - 1,572
     - 60% of the period outside
     - 463.8 (``u_stage4``)
     - +3,199.1
     - r25
   * - ``out_ready``
     - shift, hold (FF)
     - 14
     - -6
     - 14 ps from the mean clock
     - 64.0 (``u_stage3``)
     - +72.1
     - r25
   * - ``rst_n``
     - func, setup (SS)
     - 565.8
     - 349.2
     - 60% of the period outside
     - 232.6 (``u_stage4``)
     - +399.1
     - r25
   * - ``rst_n``
     - func, hold (FF)
     - 14
     - -6
     - 14 ps from the mean clock
     - 49.4 (``u_stage2``)
     - +95.7
     - r25
   * - ``rst_n``
     - shift, setup (SS)
     - 2,400
     - 1,572
     - 60% of the period outside
     - 232.6 (``u_stage4``)
     - +3,456.1
     - r25
   * - ``rst_n``
     - shift, hold (FF)
     - 14
     - -6
     - 14 ps from the mean clock
     - 49.4 (``u_stage2``)
     - +95.7
     - r25
   * - ``stage_id*``
     - func
     - none
     - none
     - tied at the top
     - constant
     - none
     - r25
   * - ``stage_id*``
     - shift
     - none
     - none
     - tied at the top
     - constant
     - none
     - r25
   * - ``scan_en``
     - func
     - none
     - none
     - held by case analysis
     - constant
     - none
     - r25
   * - ``scan_en``
     - shift
     - none
     - none
     - held by case analysis
     - constant
     - none
     - r25
   * - ``scan_in*``
     - func, setup (SS)
     - 565.8
     - 349.2
     - 60% of the period outside
     - 327.0 (``u_stage1``)
     - +366.6
     - r25
   * - ``scan_in*``
     - func, hold (FF)
     - 14
     - -6
     - 14 ps from the mean clock
     - 28.9 (``u_stage1``)
     - +16.6
     - r25
   * - ``scan_in*``
     - shift, setup (SS)
     - 2,400
     - 1,572
     - 60% of the period outside
     - 1,089.5 (``u_stage1``)
     - +2,661.1
     - r25
   * - ``scan_in*``
     - shift, hold (FF)
     - 14
     - -6
     - 14 ps from the mean clock
     - 28.6 (``u_stage1``)
     - +16.3
     - r25
   * - ``scan_out*``
     - func, setup (SS)
     - 565.8
     - 349.2
     - 60% of the period outside
     - 389.9 (``u_stage2``)
     - +358.4
     - r25
   * - ``scan_out*``
     - func, hold (FF)
     - -30
     - 38
     - held 30 ps past the mean clock
     - 46.5 (``u_stage3``)
     - +110.6
     - r25
   * - ``scan_out*``
     - shift, setup (SS)
     - 2,400
     - 1,572
     - 60% of the period outside
     - 1,155.8 (``u_stage2``)
     - +2,649.4
     - r25
   * - ``scan_out*``
     - shift, hold (FF)
     - -30
     - 38
     - held 30 ps past the mean clock
     - 46.8 (``u_stage3``)
     - +110.9
     - r25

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
     - 441.0
     - +94.0
     - r25
   * - ``in_*``
     - func, hold (FF)
     - 0
     - 8
     - locked limit
     - 36.4
     - +28.4
     - r25
   * - ``in_*``
     - shift, setup (SS)
     - 380
     - 3,592
     - sign-off setting
     - 439.3
     - +3,152.7
     - r25
   * - ``in_*``
     - shift, hold (FF)
     - 0
     - 8
     - sign-off setting
     - 36.1
     - +28.1
     - r25
   * - ``in_ready``
     - func, setup (SS)
     - 380
     - 535
     - locked limit
     - 349.9
     - +185.1
     - r25
   * - ``in_ready``
     - func, hold (FF)
     - 0
     - 8
     - locked limit
     - 69.4
     - +61.4
     - r25
   * - ``in_ready``
     - shift, setup (SS)
     - 380
     - 3,592
     - sign-off setting
     - 351.7
     - +3,240.3
     - r25
   * - ``in_ready``
     - shift, hold (FF)
     - 0
     - 8
     - sign-off setting
     - 69.7
     - +61.7
     - r25
   * - ``out_*``
     - func, setup (SS)
     - 470
     - 445
     - locked limit
     - 287.6
     - +157.4
     - r25
   * - ``out_*``
     - func, hold (FF)
     - 0
     - 8
     - locked limit
     - 65.6
     - +57.6
     - r25
   * - ``out_*``
     - shift, setup (SS)
     - 470
     - 3,502
     - sign-off setting
     - 289.3
     - +3,212.7
     - r25
   * - ``out_*``
     - shift, hold (FF)
     - 0
     - 8
     - sign-off setting
     - 65.9
     - +57.9
     - r25
   * - ``out_ready``
     - func, setup (SS)
     - 470
     - 445
     - locked limit
     - 442.5
     - +2.5
     - r25
   * - ``out_ready``
     - func, hold (FF)
     - 0
     - 8
     - locked limit
     - 41.8
     - +33.8
     - r25
   * - ``out_ready``
     - shift, setup (SS)
     - 470
     - 3,502
     - sign-off setting
     - 440.8
     - +3,061.2
     - r25
   * - ``out_ready``
     - shift, hold (FF)
     - 0
     - 8
     - sign-off setting
     - 41.6
     - +33.6
     - r25
   * - ``rst_n``
     - func, setup (SS)
     - 0
     - 943
     - bound of one period
     - 63.7
     - +879.3
     - r25
   * - ``rst_n``
     - func, hold (FF)
     - none
     - none
     - hold cut
     - none
     - none
     - r25
   * - ``rst_n``
     - shift, setup (SS)
     - 0
     - 943
     - bound of one period
     - 63.7
     - +879.3
     - r25
   * - ``rst_n``
     - shift, hold (FF)
     - none
     - none
     - hold cut
     - none
     - none
     - r25
   * - ``scan_en``
     - func
     - none
     - none
     - held by case analysis
     - constant
     - none
     - r25
   * - ``scan_en``
     - shift
     - none
     - none
     - held by case analysis
     - constant
     - none
     - r25
   * - ``scan_in*``
     - func, setup (SS)
     - 235.75
     - 679.25
     - sign-off setting
     - 346.7
     - +332.5
     - r25
   * - ``scan_in*``
     - func, hold (FF)
     - 0
     - 8
     - sign-off setting
     - 24.6
     - +16.6
     - r25
   * - ``scan_in*``
     - shift, setup (SS)
     - 1,000
     - 2,972
     - locked limit
     - 345.0
     - +2,627.0
     - r25
   * - ``scan_in*``
     - shift, hold (FF)
     - 0
     - 8
     - locked limit
     - 24.3
     - +16.3
     - r25
   * - ``scan_out*``
     - func, setup (SS)
     - 235.75
     - 679.25
     - sign-off setting
     - 604.7
     - +74.6
     - r25
   * - ``scan_out*``
     - func, hold (FF)
     - 0
     - 8
     - sign-off setting
     - 118.3
     - +110.3
     - r25
   * - ``scan_out*``
     - shift, setup (SS)
     - 1,000
     - 2,972
     - locked limit
     - 606.4
     - +2,365.6
     - r25
   * - ``scan_out*``
     - shift, hold (FF)
     - 0
     - 8
     - locked limit
     - 118.6
     - +110.6
     - r25

The lateness D at each boundary, from flat hold timing of the 2.1 layouts
(``make boundary-hold``, r25):

.. list-table:: Level boundaries
   :header-rows: 1

   * - Boundary
     - Ports
     - Credit pin
   * - ``top`` to ``u_stage1``
     - vector 273, reset 1, scan 4, stage number 2
     - ``clock_delay_6/Y``
   * - ``u_stage1`` to ``top``
     - ready 1, scan 3
     - ``clock_delay_6/Y``
   * - ``u_stage1`` to ``u_stage2``
     - vector 546
     - ``stage_branch_west/Y``
   * - ``u_stage2`` to ``u_stage1``
     - ready 2
     - ``stage_branch_west/Y``
   * - ``u_stage2`` to ``u_stage3``
     - vector 546
     - ``stage_trunk_root/Y``
   * - ``u_stage3`` to ``u_stage2``
     - ready 2
     - ``stage_trunk_root/Y``
   * - ``u_stage3`` to ``u_stage4``
     - vector 546
     - ``stage_branch_east/Y``
   * - ``u_stage4`` to ``u_stage3``
     - ready 2
     - ``stage_branch_east/Y``
   * - ``u_stage4`` to ``top``
     - vector 273, scan 3
     - ``clock_delay_6/Y``
   * - ``top`` to ``u_stage4``
     - ready 1, reset 1, scan 4, stage number 2
     - ``clock_delay_6/Y``
   * - ``top`` to ``u_stage2``
     - reset 1, scan 4, stage number 2
     - ``clock_delay_6/Y``
   * - ``top`` to ``u_stage3``
     - reset 1, scan 4, stage number 2
     - ``clock_delay_6/Y``
   * - ``u_stage2`` to ``top``
     - scan 3
     - ``clock_delay_6/Y``
   * - ``u_stage3`` to ``top``
     - scan 3
     - ``clock_delay_6/Y``

.. list-table:: Clock lateness D at the level boundaries, worst of the modes (ps)
   :header-rows: 1

   * - Boundary
     - SS
     - TT
     - FF
     - Worst hold slack
   * - ``top`` to ``u_stage1``
     - -0.3
     - -4.2
     - -5.5
     - +16.3 (shift, FF)
   * - ``u_stage1`` to ``top``
     - -2.3
     - +2.9
     - +5.1
     - +81.1 (func, FF)
   * - ``u_stage1`` to ``u_stage2``
     - +3.7
     - +2.8
     - +2.3
     - +76.2 (func, FF)
   * - ``u_stage2`` to ``u_stage1``
     - +5.1
     - +4.2
     - +3.6
     - none
   * - ``u_stage2`` to ``u_stage3``
     - +8.8
     - +7.0
     - +6.0
     - +82.0 (func, FF)
   * - ``u_stage3`` to ``u_stage2``
     - +11.9
     - +9.3
     - +7.8
     - none
   * - ``u_stage3`` to ``u_stage4``
     - +3.7
     - +2.9
     - +2.4
     - +76.1 (func, FF)
   * - ``u_stage4`` to ``u_stage3``
     - +4.7
     - +3.8
     - +3.4
     - none
   * - ``u_stage4`` to ``top``
     - +0.3
     - +5.0
     - +7.0
     - +69.9 (func, FF)
   * - ``top`` to ``u_stage4``
     - -3.3
     - -6.6
     - -7.7
     - +18.5 (shift, FF)
   * - ``top`` to ``u_stage2``
     - -1.0
     - -4.9
     - -6.2
     - +17.1 (shift, FF)
   * - ``top`` to ``u_stage3``
     - -2.7
     - -6.1
     - -7.2
     - +18.0 (shift, FF)
   * - ``u_stage2`` to ``top``
     - -1.7
     - +3.5
     - +5.7
     - +111.1 (func, FF)
   * - ``u_stage3`` to ``top``
     - -0.2
     - +4.5
     - +6.6
     - +110.6 (func, FF)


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
2.1, from the whole sign-off runs of ``mau_stage`` and ``mau_top`` (r25;
``make analysis-power`` splits them). The standard cells' figure is
sign-off's power of the placed cells with the workload's activity, spare
cells included. The SRAM rows hold the SRAMs' own Liberty power, which is
mostly the clock pins' power and follows each gate's enabled cycles (banks
92%, queue ports 31%), and the specification's allowances, 2.5 mW a 256x64
bank and 1.2 mW a 64x64 queue SRAM, which sign-off adds whatever the
activity. The monitor's row is its data sheet's 0.4 mW and its allowance.

.. list-table:: Average power at TT on the workload by supply, release 2.1 (mW)
   :header-rows: 1

   * - Supply
     - Part
     - One stage
     - Block (``mau_top``)
   * - ``VDD``
     - standard cells: clock network, registers, logic and repair buffers
     - 19.52 (4.06, 8.78, 6.68)
     - 88.95 (4 stages 78.08, top 10.87)
   * - ``VDD``
     - SRAM clock gates
     - 0.13
     - 0.58 (32 bank gates 0.52, 10 queue gates 0.06)
   * - ``VDD``
     - table banks, 8 a stage: Liberty power (clock pins 21.03)
     - 22.51
     - 90.05
   * - ``VDD``
     - table banks: allowance
     - 20.00
     - 80.00
   * - ``VDD``
     - queue SRAMs, 5: Liberty power (clock pins 8.75), allowance
     - \-
     - 9.47, 6.00
   * - ``VDD``
     - total
     - 62.16
     - 275.04
   * - ``VDDA``
     - monitor: view, allowance
     - \-
     - 0.40, 0.40

Sign-off's ``power_mw`` is 62.160 mW a stage and 275.84 mW for the block
(r25; 2.0: 61.905 and 274.47 mW). The spare flip-flops and their gates add
about 0.3 mW of clock and register power a stage, and the fewer delay cells
take about 0.3 mW off the stage's logic. ``VDD`` and ``VSS`` carry the same
current; ``VDDA`` returns on ``VSS``.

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
to 3 run through the top level, and chains 4 to 15 through the stages, three
a stage. The scan flip-flops drive their inverted output into the next, so a
chain inverts the shifted data once for each flip-flop it holds, and a chain
of odd length delivers the complement of what entered. ``scan_chains.txt``
of the hand-off lists every chain's flip-flops in order.

.. list-table:: Scan chains of release 2.1
   :header-rows: 1

   * - Chains
     - Ports
     - Flip-flops
     - Parity
   * - 0, 1, 2, 3 (top)
     - ``scan_in[0:3]`` to ``scan_out[0:3]``
     - 726, 728, 728, 727
     - even, even, even, odd
   * - 4 + 3k, 5 + 3k, 6 + 3k (stage k + 1, k = 0 to 3)
     - the stage's ``scan_in[0:2]`` to ``scan_out[0:2]``
     - 2,063, 2,063, 2,064
     - odd, odd, even

Release 2.1 stitches the chains in the order of the clock tree's leaves and
adds the spare flip-flops (76 at the top, 140 a stage), so every chain
changes its order and length, and the scan description of 2.0 no longer
fits. Each chain keeps the parity of its length in 2.0 (2.0 had 708, 708,
710 and 707 at the top, and 2,017, 2,017 and 2,016 a stage).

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

Release history
---------------

Main builds release 2.1 alone. The earlier releases are rebuilt from their
own commits: 2.0 from 30ba294, 1.0 from c40b495, 1.1 from 298973e and the
unreleased 1.2 from 02c76a9, each with the ``make signoff`` of that commit. Their figures and
open items follow as their own records give them; the runs named are those
of ``runs/``. The text of each release below is that of the README at
02c76a9, so that "main" and ``make`` there mean that commit.

Release 2.0 (commit 30ba294)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 has the function of release 1.1 (table read-back, opcode 7)
and gates the clock of every SRAM by that SRAM's own enable. It was built
again from RTL to GDS on the floorplan of 1.0. Outline, pin names, pin
places and shapes, supplies, modes and constraints are unchanged, and the
LEF equals that of 1.0 (``make lef-pins``), so you swap only the timing
views, the netlists, the parasitics and the GDS. ``views/1.0/mau_top.lef``
keeps the LEF of 1.0 as the reference of that check. Software must treat
opcode 7 as malformed on a block of release 1.0. Sign-off's power at TT on
the workload falls from 301.5 mW in 1.1 to 274.47 mW (r21).

Release 1.2 (not signed off)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 has the function of 1.1. Its read-back ECO keeps every clock
net's wires and vias of 1.0 at both levels, and a power recovery stage then
gives spare slack back by moving cells to a higher threshold voltage of the
same footprint (``flow/eco/``, runs r16, r17, r19 and r20). The build folder is
``build/rel12``. Release 1.2 is not signed off: its power goal is missed,
and release 1.1 (commit 298973e) remains the signed-off release. Release
1.1 is rebuilt from its own commit; main builds 1.0 and 1.2.

The 1.2 figures come from r20: in a clean clone of commit 4bc5a2e with an
empty build folder, one ``make signoff`` call built and signed off 1.0
(SIGNOFF PASS ``mau_stage``, 29 checks, and ``mau_top``, 31 checks; every own
check of 1.0 passes), then built 1.2 and ran its whole sign-off, scan shift simulations and
every own check (1 h 20 min); it exits 2 because the insertion own check of
1.2 fails on its mean window alone (below). ``make handoff`` then wrote both
hand-off sets. The layouts equal r19's byte for byte. Later commits change
only documents and run records.

- ``mau_stage-rel12``: SIGNOFF PASS (30 checks, ``[frozen]``, 447 cells added of
  652 allowed, none moved; setup +37.5 ps at SS, hold +11.0 ps at FF).
- ``mau_top-rel12``: SIGNOFF OPEN, every check passes but the goal ``power_mw``,
  301.58 mW against at most 295.5 mW (``signoff/pending``). The recovery's
  moves (threshold, sizes, buffers) can give back at most 0.3, 0.7 and
  6.1 mW, the last a loose ceiling over buffers that hold and slew need,
  because 213 mW of the block's power are the macros' Liberty power and the
  specification's allowances, and the clock network and registers stay
  (implementation plan, Clock routing and power recovery).
- Clock wires of 1.0 kept at both levels (``make clock-wires``: 0 of 579 and 0
  of 229 clock nets differ; the check fails on the 1.1 stage with 11).
- The recovery lowers no hold slack at FF against the read-back step
  (``hold-guard`` in ``make eco-own-checks``): stage +10.973 ps, top
  +10.068 ps and flat +6.4 ps, equal before and after, with the read-back
  step timed by sign-off's own extraction and flat (r20).
- Flat timing: setup +31.0 ps in ``func`` at SS, hold +6.4 ps at FF; every
  clock sink 558.5 to 587.9 ps at SS, port registers 564.6 to 581.3 ps.
- The stage's flip-flops are clocked +3.2 ps later at SS than in 1.0,
  outside the aim of 0 to 2 ps, and the insertion own check fails on that
  window alone. The ECO's new nets beside the held clock wires account for
  +2.32 ps of the +3.22 ps that the analysis extraction gives, the nets that
  it routes again for the rest (``make analysis-clock-coupling``, r19). Three
  attempts were made: the clock nets held as special nets (+30.7 ps, r17),
  held wires widened by their rule's extra spacing (+2.5 to +2.6 ps, r17,
  with a let-go rule that r19 found wrong), and a keep-out of one track along
  every held clock wire, with which the stage's patch did not route (r19).
  A fourth try, twice the spacing on every net that a routing step lays,
  did not route either (3,305 and then 25,102 violations; r20).

Release 1.1 and 1.0
~~~~~~~~~~~~~~~~~~~

This is release 1.1, commit 298973e. It adds one configuration command to release 1.0:
opcode 7 reads a word of a stage's table bank back into the reply, so that
software can check what it wrote (interface specification, Table
read-back). The change is a functional ECO on the routed layouts of 1.0:
the 1.0 RTL and scripts are unchanged and ``make`` still rebuilds the 1.0
databases, the change stands as patches in ``eco/``, and the ECO's scripts
(``flow/eco/``) copy the changed logic cones into the routed databases with
every start cell in its place. Ports, pins, outline, placement and clock
tree are those of 1.0, and the block's LEF is unchanged.

Both ECO'd levels are signed off: ``signoff run`` prints SIGNOFF PASS for
``mau_stage-eco`` and ``mau_top-eco``, with the locked limits of 1.0, a
``[frozen]`` table against the 1.0 layouts and the ECO's goals (cells added at
most 1.5 times the copied cells, no start cell moved). The scan shift
simulations and every own check pass on the ECO'd layouts. The 1.1 figures
come from r14. A ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout
of 298973e rebuilt 1.0 and the ECO, and all four release runs printed
SIGNOFF PASS with the same figures and the same ECO'd layouts (r15, 138
minutes). Later commits change only documents and run records.

Release 1.0 (commit c40b495) keeps its own sign-off configurations,
views and figures (r10 to r13), and ``make signoff`` still signs it off before
the ECO. Figures marked (est.) rest on the SRAMs' typical-only views (see
Open).

.. list-table:: Figures of 1.0, 1.1 and 1.2
   :header-rows: 1

   * - Target
     - Specification
     - 1.0 (c40b495)
     - 1.1 (298973e)
     - 1.2 (not signed off)
     - Run
   * - sign-off
     - SIGNOFF PASS at both levels
     - PASS ``mau_stage`` (29 checks with the record), PASS ``mau_top`` (31 checks with the record)
     - PASS ``mau_stage-eco`` (29 checks), PASS ``mau_top-eco`` (31 checks), with ``[frozen]`` and the ECO goals
     - PASS ``mau_stage-rel12`` (30 checks); ``mau_top-rel12`` open on ``power_mw`` alone
     - r10, r11 (1.0), r14 (1.1), r19, r20 (1.2)
   * - clock at SS, setup
     - 943 ps
     - stage +50.8 ps, top +17.4 ps, flat ``func`` +22.5 ps, vector links against the chip's 595 ps clock +36.9 ps (est.)
     - stage +47.5 ps, top +17.5 ps, flat ``func`` +15.6 ps, vector links +36.9 ps (est.)
     - stage +37.5 ps, top +29.2 ps, flat ``func`` +31.0 ps, vector links +48.6 ps (est.)
     - r10, r11, r12 (1.0), r14 (1.1), r19, r20 (1.2)
   * - hold
     - met at every corner
     - stage +13.1 ps, top +10.1 ps, flat +3.8 ps (all at FF, est.)
     - stage +11.4 ps, top +10.1 ps, flat +7.4 ps (all at FF, est.)
     - stage +11.0 ps, top +10.1 ps, flat +6.4 ps (all at FF, est.)
     - r10, r11, r12 (1.0), r14 (1.1), r19, r20 (1.2)
   * - throughput
     - at least 0.70 G packets/s
     - 0.7070 G packets/s at 1.5 passes a packet (one vector a cycle; the workload run's window, at fewer passes, 0.7072)
     - 0.7070 G packets/s at 1.5 passes a packet
     - 0.7070 G packets/s at 1.5 passes a packet
     - bench (1.0), r14 (1.1), r19, r20 (1.2)
   * - stage bound
     - at most 9 cycles
     - 9 cycles, 8 without stalls
     - 9 cycles
     - 9 cycles
     - r12 (1.0), r14 (1.1), r19, r20 (1.2)
   * - return bound
     - at most 8 cycles
     - 6 cycles
     - 6 cycles
     - 6 cycles
     - r12 (1.0), r14 (1.1), r19, r20 (1.2)
   * - resubmit loop
     - at most 64 vectors, queue of 64
     - at most 42 vectors, 5 queue entries (64 out of reach)
     - at most 42 vectors, 5 queue entries
     - at most 42 vectors, 5 queue entries
     - r12 (1.0), r14 (1.1), r19, r20 (1.2)
   * - insertion delay
     - at most 595 ps to every flip-flop, SRAM and the monitor
     - 558.5 to 587.9 ps at SS, 412.5 to 442.7 at TT, 327.5 to 358.9 at FF (SRAM pins est.)
     - 558.5 to 588.5 ps at SS, 412.5 to 442.7 at TT, 327.5 to 358.9 at FF (SRAM pins est.)
     - 558.5 to 587.9 ps at SS, 412.5 to 442.7 at TT, 327.5 to 358.9 at FF (SRAM pins est.)
     - r12 (1.0), r14 (1.1), r19, r20 (1.2)
   * - tree aim
     - every sink at most 590 ps at SS (implementation plan)
     - 587.9 ps
     - 588.5 ps
     - 587.9 ps; stage flip-flops' mean +3.2 ps from 1.0 (aim 0 to 2: missed)
     - r12 (1.0), r14 (1.1), r19, r20 (1.2)
   * - skew
     - within 100 ps
     - 29.4 ps (SS), 30.2 (TT), 31.4 (FF)
     - 30.0 ps (SS), 30.2 (TT), 31.4 (FF)
     - 29.4 ps (SS), 30.2 (TT), 31.4 (FF)
     - r12 (1.0), r14 (1.1), r19, r20 (1.2)
   * - port registers
     - 560 to 595 ps at SS (implementation plan)
     - 564.6 to 581.3 ps
     - 564.6 to 581.3 ps
     - 564.6 to 581.3 ps
     - r12 (1.0), r14 (1.1), r19, r20 (1.2)
   * - monitor interface
     - met in every mode
     - worst slack +136.4 ps
     - +136.4 ps
     - +46.5 ps
     - r12 (1.0), r14 (1.1), r19, r20 (1.2)
   * - static IR drop
     - 3% on ``VDD``, ``VSS`` (1% stage, 2% top); 2% on ``VDDA``
     - ``VDD`` 0.33 + 1.29 = 1.62%, ``VSS`` 0.34 + 1.77 = 2.11%, ``VDDA`` 0.19%
     - ``VDD`` 0.33 + 1.30 = 1.64%, ``VSS`` 0.34 + 1.79 = 2.13%, ``VDDA`` 0.19%
     - ``VDD`` 0.33 + 1.30 = 1.64%, ``VSS`` 0.34 + 1.79 = 2.13%, ``VDDA`` 0.19%
     - r10, r11, r12 (1.0), r14 (1.1), r19, r20 (1.2)
   * - stage utilization
     - 53%
     - 52.8% of the rows (cells and taps)
     - 53.4%
     - 53.4%
     - r10 (1.0), r14 (1.1), r19, r20 (1.2)
   * - stage outline
     - at most 15,000 um2
     - 82.080 x 180.360 um, 14,804 um2
     - unchanged, 14,804 um2
     - unchanged, 14,804 um2
     - r10 (1.0), r14 (1.1), r19, r20 (1.2)
   * - block outline
     - about 2.2 to 1, at most 93,000 um2
     - 449.604 x 204.120 um, 2.20 to 1, 91,773 um2
     - unchanged, 91,773 um2
     - unchanged, 91,773 um2
     - r11 (1.0), r14 (1.1), r19, r20 (1.2)
   * - channels
     - at most 12 um
     - 11.856 to 12.000 um
     - unchanged
     - unchanged
     - r12 (1.0), r14 (1.1), r19, r20 (1.2)
   * - monitor keep-out
     - no cells, no other routing below M5
     - clear
     - clear
     - clear
     - r12 (1.0), r14 (1.1), r19, r20 (1.2)
   * - SLVT share
     - at most 25% of cells
     - 8.3% of the top's cells, 1.7% of the block's
     - 8.3% of the top's cells, 1.7% of the block's
     - 1.0% of the top's cells, 0.6% of the block's
     - r12 (1.0), r14 (1.1), r19, r20 (1.2)
   * - cells per stage
     - about 28,000 (planned 37,500)
     - 19,223 synthesized, ``TABLES`` = 5
     - 19,864 synthesized; the ECO adds 445 and removes 22
     - the ECO adds 447 and removes 22; 76 cells changed master
     - r10 (1.0), r14 (1.1), r19, r20 (1.2)
   * - cells at the top
     - about 15,000 (planned 20,000)
     - 7,671 synthesized
     - 7,667 synthesized; the ECO adds 14 and removes 10
     - the ECO adds 15 and removes 10; 2,387 cells changed master
     - r11 (1.0), r14 (1.1), r19, r20 (1.2)
   * - scan
     - 16 chains, every scannable flip-flop
     - 3 chains a stage (2,016 to 2,017 flip-flops), 4 at the top (707 to 709); all shift intact
     - unchanged chains; all shift intact on the ECO'd netlists
     - unchanged chains; all shift intact on the 1.2 netlists
     - r12 (1.0), r14 (1.1), r19, r20 (1.2)
   * - coverage
     - lines and branches at least 90%
     - stage 100% / 100%, top 100% / 99.2%
     - stage 100% / 100%, top 100% / 99.2%
     - stage 100% / 100%, top 100% / 99.2%
     - r10, r11 (1.0), r14 (1.1), r19, r20 (1.2)
   * - mutants
     - at least 85%
     - stage 30 of 30, top 29 of 30
     - stage 30 of 30, top 29 of 30
     - stage 30 of 30, top 29 of 30
     - r10, r11 (1.0), r14 (1.1), r19, r20 (1.2)
   * - timing views
     - (hand-off)
     - at most 0.13 ps optimistic, 5.09 ps pessimistic against the routed netlists
     - at most 0.09 ps optimistic, 5.11 ps pessimistic
     - at most 0.18 ps optimistic, 2.01 ps pessimistic
     - r12 (1.0), r14 (1.1), r19, r20 (1.2)
   * - power
     - (none set)
     - 299.2 mW at TT on the workload, 63.4 mW a stage
     - 301.5 mW at TT, 64.0 mW a stage
     - 301.58 mW at TT (goal of 1.2: at most 295.5 mW, missed), 64.037 mW a stage
     - r10, r11 (1.0), r14 (1.1), r19, r20 (1.2)

Closed and open in 1.0 to 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Closed in 1.2: the analysis of 1.1's power and clock shift (r16, in the
implementation plan); the read-back ECO with every clock wire of 1.0 held
at both levels, and its check (``make clock-wires``, seen to fail on 1.1); the
power recovery rounds with their guards; the whole sign-off of both levels
of 1.2 (stage PASS; top open on the power goal alone), the scan shift
simulations and the own checks on the 1.2 layouts; the views of 1.2 in
``views/1.2/`` and the hand-off set in ``build/rel12/handoff``, which a clean
checkout now writes (r19); the power table by supply in the integration
notes; the one-track keep-out along the held clock wires, tried and
switched off (r19); one ``make signoff`` call from a clean checkout through
1.0 and 1.2 at one commit, and the recovery's hold guard at each level and
in flat timing against the read-back step alone (r20); the stage's rows of
1.2 in ``runs/signoff.csv`` (r20), and the top's from a whole run of the
same layouts (power 301.582 mW).

Open in 1.2, with the reason:

- Power: 301.58 mW against the goal of 295.5 mW (pending). The allowed
  moves can't reach 6 mW of the block's 36 mW of logic (r16, r17, r19).
- The stage's flip-flops' mean arrival is +3.2 ps from 1.0 at SS, outside
  the aim of 0 to 2 ps; the insertion own check fails on it. The ECO's new
  nets beside the held clock wires give +2.32 ps of it and the nets that it
  routes again +0.91 ps (r19). The best figure, +2.5 to +2.6 ps, came from
  r17's flow, whose rule let go far more held nets near each knot than it
  said; with the rule corrected the figure is +3.2 ps. The keep-out of one
  track did not route (r19), nor did twice the spacing on the nets that the
  ECO lays (r20). Four attempts are made; the miss stays.
- The monitor's code bus has +46.5 ps of setup at SS (+136.4 in 1.1), since
  the top's threshold round moved five of its buffers to RVT.
- Flat hold at FF is +6.4 ps (+7.4 in 1.1); the read-back step alone has
  the same +6.4 ps (r20), so the change comes from 1.2's read-back step,
  not from the recovery.
- The LEF of 1.2 has the lines of 1.0's, but its ``VDD`` and ``VSS`` pin blocks
  stand earlier in the file.
- ``make signoff`` exits 2, since the insertion own check of 1.2 fails on the
  mean window; every step before it has run, and ``make handoff`` is then
  called on its own (r20).

Closed in 1.1: table read-back in the specification, reviewed before the
RTL patch (doc/design_review.rst); the patches of
RTL, model, cases and testbench with the ``readback`` case; the ECO scripts of
both levels on the routed databases of 1.0; the whole sign-off of both ECO'd
levels with ``[frozen]`` and the ECO goals; scan and own checks on the ECO'd
layouts; the views of 1.1 in ``views/1.1/``; the function checks of the ECO
in CI.

Closed in 1.0: the specification, reference model and testbench, with a run that
drives the resubmit loop to its fullest; the RTL of both levels at full
size, frozen; constraints by mode, and the chip's constraints; synthesis,
floorplans at 53% utilization, scan chains, clock trees, routing, ECO and
GDS of both levels; the block's LEF and timing views, checked against the
routed netlists; the whole sign-off of both levels with the release bars;
flat timing, insertion-delay, monitor-interface, IR-split and port-budget
reports; the monitor's views against its data sheet; the scan shift
simulations; the four-state reset simulation; the floorplan checks; the
hand-off set; coverage in CI.

Open in 1.0 and 1.1, with the reason:

- In 1.1, the ECO's routing took up 11 of the stage's clock nets again, and
  the stage's flip-flops are clocked 7 ps later at SS than in 1.0 (r14).
  The tree's cells, places and sinks are unchanged and every clock limit
  passes, but the latest sink is 1.5 ps inside the tree's aim of 590 ps,
  and flat setup at ``out_ready`` fell from +22.5 to +15.6 ps. Release 1.2
  keeps the clock wires.
- Sign-off's bench takes at most twelve runs, so the ``readback`` case plays
  in the ``config`` run's simulation, after the ``config`` case.
- The rule for an entry command that a reset cuts off in flight is
  specified, and not tested against the rule, because the model is not
  cycle accurate.

- The bank and queue SRAMs have typical views only, timed with 10% derates
  at every corner, and one set of extraction rules serves every corner.
  Every slack of a path through an SRAM pin and the insertion figures at
  SRAM clock pins are estimates, which bind the setup and hold limits, the
  insertion cap and the SRAM lead.
- The latest clock sink is 2.1 ps inside the tree's aim of 590 ps, the
  flat hold at the parser link's inputs is +3.8 ps at FF, and the latest
  stage latency equals its 9-cycle bound. All pass, with little margin.
- The top's timing view asks for 5.09 ps more hold at ``out_ready`` than the
  netlist at SS, because the layout tool times one cell of that path faster
  than the sign-off timer. It errs on the safe side.
- Two mutants of the top survive. Both touch only the queue's south SRAM
  write enable and show only with a full queue, which the ports cannot
  bring about (doc/verification.rst). One branch of
  the top, in the bookkeeping of the return-bound assertion, cannot be
  reached.
- Sign-off's DRC ran on a sample of windows at each level, and LVS traced
  metal to pins without extracting devices, because the kit has no LVS
  deck. The SRAMs and the monitor are black boxes.
- The monitor's views are the project's reading of its data sheet. The
  assumptions that its owners must confirm are listed in the integration
  notes.

No sign-off check of 1.0 or 1.1 is waived or pending. ``signoff/pending`` holds the power goal of 1.2.

