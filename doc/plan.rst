Kanjiroba-MAU implementation plan
=================================

Kanjiroba-MAU is the match-action cluster of one 400G port. It sits between
the parser and the deparser, takes one 272-bit header vector per cycle at
1.06 GHz, and runs it through four identical stage partitions. A vector
whose actions ask for another pass returns to stage 1 through a resubmit
queue, so the four stages run a program of sixteen logical stages. The block
is built on ASAP7 as four hardened copies of ``mau_stage`` and a top level,
``mau_top``. This plan gives the structure, floorplan, clocking, power and
budgets. The behaviour at every port and register is in the interface
specification.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Instance
     - Contents
   * - ``mau_top``
     - block
     - input skid, configuration decoder, pass arbitration and loop count,
       resubmit queue (five ``fakeregfile_64x64`` behind
       ``mau_queue_ram``), return bus, egress split, output skid, monitor
       control, reset synchronizer and distribution
   * - ``mau_stage``
     - ``u_stage1`` to ``u_stage4``
     - input skid, key extractor, hash units, bank crossbar with replay,
       eight ``fakeram_256x64`` banks behind ``mau_bank_ram``, way compare,
       hit select, action unit, output skid with the advance flip-flop
   * - ``tv_monitor``
     - ``u_monitor``
     - thermal and voltage monitor, black box

``TABLES`` sets the logical tables per stage per pass and is chosen by the
first synthesis (see Size below).

Pipeline and latency
--------------------

A stage has eight register ranks, so a vector spends 8 cycles from the
stage's input port to its output port against a bound of 9. The SRAM's own
input register is rank 4, and the 48-bit compare follows the SRAM read in
the same cycle. A returning vector takes 6 cycles from the stage 4 output
port to the stage 1 input port (split register, channel register, queue
write, queue read, prefetch register, arbiter register) against a bound of
8. At one vector per cycle and 1.5 passes per packet the block delivers
1.06 / 1.5 = 0.707 G packets/s against the 0.70 required.

Floorplan
---------

The block is one row: the west region, stage 1, a channel, stage 2, the
monitor gap, stage 3, a channel, stage 4, and the east region, with a
channel along the north and the south edges. Vectors enter on the west edge
and leave on the east edge, and every stage takes them in on its west edge
and passes them out on its east edge, so the stage-to-stage links are short
and straight. The return bus runs back from east to west in the north and
south channels, 136 bits in each, so that neither channel uses more than
half of its M4 and M6 tracks. The monitor stands in the gap between stages 2
and 3, where the banks run hottest, with its 6 um keep-out clear of the
vector links and of both channels.

Inside a stage the eight banks form two columns of four in the middle. The
west column faces its pins west toward the strip that holds the input skid,
key extractor, hashes and crossbar. The east column is mirrored (MY) and
faces its pins east toward the strip that holds hit select, the action unit
and the output skid. Keys, rows and the vector cross over the SRAMs on M6.

Size
----

.. list-table::
   :header-rows: 1

   * - Quantity
     - Plan
     - First synthesis
   * - cells per stage
     - 28,000
     - 19,231 (6,050 registers)
   * - cells at the top
     - 15,000
     - 7,682 (2,833 registers)
   * - ``TABLES``
     - 4 (3 to 5)
     - 5

``TABLES`` of 3, 4 and 5 gave 14,870, 17,057 and 19,436 cells per stage in
trial synthesis, so ``TABLES`` is 5, the value nearest the estimate of
28,000. The estimate of 28,000 counted about 15% of growth through layout
and more logic per table than the RTL needs. The sign-off size check allows
1.5 times the planned 37,500 cells per stage and 20,000 at the top.

The stage outline follows from the synthesized area and from the growth
measured on the routed stage. The first outline assumed 15% of growth from
synthesis to the routed stage. The routed stage grew by 20.1% at 80.352 um
wide, to 55.6% of its rows, and by 18.6% once widened to 82.080 um, because
repair needs fewer buffers where the rows have room. The outline takes 18.5%.

.. list-table:: Stage outline
   :header-rows: 1

   * - Step
     - Figure
   * - standard cells after synthesis
     - 3,071 um2
   * - scan flip-flops in place of plain ones
     - +441 um2
   * - growth through the clock tree, hold buffers and repair, 18.5%
     - 4,161 um2
   * - rows at 53% utilization, with taps taking 1% of the rows
     - 8,003 um2
   * - two bank columns with their halos, 35.6 x 173.8 um
     - 6,186 um2
   * - core
     - 14,188 um2
   * - die, snapped to sites and row pairs with 1.08 um margins
     - 82.080 x 180.360 um, 14,804 um2 (goal at most 15,000 um2)

The four stacked banks (4 x 42 um and their halos) fix the stage height at
about 180 um, so the 53% utilization sets the width. The routed stage holds
its cells and taps in 52.8% of its rows in release 1.0 and 53.7% in 2.0.
Global placement puts 47% of the rows to use in 1.0 and 48.5% in 2.0, with
the read-back logic, before the clock tree, the hold cells and repair, and
the placed check holds the layout to that figure.

The block is 2.2 times as wide as it is tall. Its height is the stage's and
two channels of at most 12 um, 204.120 um, so it is 449.604 um wide and
91,773 um2 (goal at most 93,000 um2). Four stages, two 12 um channels and the
40 um monitor gap take 392.3 um, and the west and east regions share the
remaining 57 um two to one, at 37.8 and 18.9 um. The west region holds the
queue column and the units that the parser's vectors meet first, so it gets
the larger share. Beside each bank column a 3.24 um strip of every row is
kept free in global placement for the hold buffers of the SRAM inputs (about
five buffers for each of 74 inputs).

Clocking
--------

The single clock ``clk`` enters near the middle of the south edge. A
balanced trunk in the south channel feeds each stage's clock pin and the
top's own sinks. The chip balances all sixteen clusters at 595 ps at SS, so
the block's tree is built to that figure from below rather than merely
within it.

.. list-table:: Insertion delay at SS
   :header-rows: 1

   * - Segment or group
     - Target
   * - ``clk`` pin to a stage's clock pin
     - 270 to 295 ps
   * - stage clock pin to its flip-flops
     - 275 to 300 ps
   * - every flip-flop of the block
     - 545 to 595 ps, and at most 590 ps by the tree's aim
   * - port registers of the block
     - 560 to 595 ps
   * - SRAM clock pins
     - at most 20 ps ahead of the flip-flops, hold at the SRAM inputs met
       with buffers
   * - monitor internal clock (pin plus 110 ps)
     - within 30 ps of the flip-flops' mean at SS and at FF

The port-register window follows from the chip's balance point. Port
budgets are counted from the mean arrival at the registers, so a port
register clocked 95 ps before the chip's 595 ps would take that time out of
the neighbour's hold margin on ``in_ready`` and out of the setup window of
``out_ready``. Holding the port registers at 560 to 595 ps keeps that error
within 35 ps.

The monitor's 110 ps does not scale with the corner while the tree does. Its
pin is clocked earlier than the flip-flops' mean less 110 ps, by an advance
chosen so that the error at SS and the error at FF are equal and opposite.

Power
-----

The core grid is fed from flip-chip bumps, ``VDD`` and ``VSS`` on a 50 um
grid, modelled in sign-off as source points on the straps under each bump.
M8 and M9 carry the mesh, M7 straps reach the stages' M6 supply pins, and
each stage has M5 straps over its SRAMs and M6 straps. ``VDDA`` comes from
two bumps in the monitor gap on straps of its own, and the core mesh stops
around them. The 3% static IR limit is split as 1.0% inside a stage and
2.0% at the top, and ``VDDA`` is held to 2%.

Budgets
-------

Every port delay counts from the mean clock arrival at the registers of its
level. The top's budgets are the specification's. A stage gives 60% of the
period to the outside of each of its ports, 565.8 ps of 943 ps, and keeps
349.2 ps inside after the 28 ps of uncertainty. Between two stages the wire
then gets 565.8 - 349.2 = 216.6 ps, less up to 50 ps of difference between
the stages' mean clock arrivals, so 166 ps remain. A 40 um link costs about
15 ps at SS, and the detour of the stage 2 to 3 link around the monitor about
30 ps.

.. list-table:: Stage port budgets
   :header-rows: 1

   * - Ports
     - Outside, func
     - Outside, shift
     - Hold
     - Load
   * - ``in_*``, ``out_*``
     - 565.8 ps
     - 2,400 ps
     - inputs 0, outputs -50 ps
     - 8 fF
   * - ``rst_n``, ``stage_id``, ``scan_*``
     - 565.8 ps
     - 2,400 ps
     - 0
     - 8 fF

Outputs hold their value 50 ps past the stage's mean clock, so that a
neighbour clocked up to 50 ps later needs only its own hold margin. Every
stage input is driven by a BUFx4_ASAP7_75t_R. The 8 fF load is 40 um of wire
at 0.173 fF/um and one buffer input.

At the top, ``rst_n`` and the monitor's ``done`` are asynchronous. Each is
bounded to one period into the first flip-flop of its synchronizer, with the
hold check cut. In ``func`` the scan ports keep the quarter period that they
have in ``shift``, and in ``shift`` the vector ports keep their functional
budgets.

Modes
-----

``func`` runs at 943 ps with ``scan_en`` low. ``shift`` runs at 4.0 ns with
``scan_en`` high. Both use 28 ps of setup and 8 ps of hold uncertainty, 5%
on-chip variation, and the SS and FF corners with maximum and minimum RC.

Read-back ECO (release 1.1)
---------------------------

Release 1.1 adds opcode 7 as a functional ECO on the routed layouts of 1.0,
which keep their ports, pins, outline, placement and clock tree. The change
adds no register. In the stage the SRAM word is multiplexed into bits 95:32
of rank 5's vector register, the entry select of rank 3 also marks the bank
of a read, and opcode bit 1 tells the crossbar to read instead of write. At
the top only the decoder's opcode check changes.

The ECO script copies the cones of the changed endpoints from the patched
synthesis, and reuses every net of the layout that carries the same logic.
Its sign-off allows 1.5 times the copied cells, for the buffers that repair
may add.

.. list-table:: Cones copied by the ECO
   :header-rows: 1

   * - Level
     - Changed endpoints
     - Cells copied
     - Cells added at most
   * - ``mau_stage``
     - 89: 64 bits of rank 5, 8 rank-3 selects, 8 shadow read bits, 8 SRAM
       write enables, ``done`` of rank 7
     - 435
     - 652
   * - ``mau_top``
     - 2: ``error`` in both entries of the arbiter's skid
     - 14
     - 21

Each stage gains 445 cells (435 copied, 10 buffers from repair) and loses 22
that drove only the replaced cones, for 50 um2 more cell area. The rows go
from 52.8% to 53.4%, inside the 53 +/- 1% of the outline, so the outline
stands. The new path from the SRAM's read data through the mux to rank 5 is
shorter than the way compare's, but the bank select fans out to 64 muxes in
two SRAM columns, which needed buffering and sizing (``runs/r14``).

Clock routing and power recovery (release 1.2)
----------------------------------------------

Release 1.2 redoes the read-back ECO of 1.1 with the clock routing of 1.0
held, then runs a power recovery stage on the same routed databases. The
function is that of 1.1. This section gives the analysis of the 1.1 layouts
that the recovery starts from (``runs/r16``).

The read-back ECO of 1.1 rerouted 11 of the stage's 579 clock nets, and the
stage's flip-flops were clocked 6.5 ps later at SS on average. Timed alone,
the 1.1 stage with the 1.0 wires of those 11 nets put back sits 2.0 ps
earlier than 1.1 and 4.4 ps later than 1.0. About a third of the shift
therefore comes from the longer clock wires, and two thirds from the new
signal wires beside them and the new pin loads. The mixed layout has shorts
where 1.1's signal wires took the old clock tracks, so the split is
indicative. Holding the clock wires removes the first part. The second part
can only shrink where the ECO's new nets keep away from the clock wires.

Power at TT on the workload is 301.5 mW for the block in 1.1. It is made up
as follows.

.. list-table:: Power of release 1.1 by group, TT, workload (mW)
   :header-rows: 1

   * - Group
     - Stage (one)
     - Top (own cells)
     - Block
   * - Clock network (tree buffers, gates)
     - 3.59
     - 1.18
     - 15.52
   * - Registers
     - 8.61
     - 2.51
     - 36.95
   * - Combinational logic and repair buffers
     - 7.59
     - 5.81
     - 36.17
   * - Macros, Liberty power (banks; queue SRAMs and monitor)
     - 24.20
     - 29.65
     - 126.45
   * - Allowances of the specification (2.5 mW a bank, 1.2 mW a queue
       SRAM, 0.4 mW for the monitor)
     - 20.00
     - 6.40
     - 86.40
   * - Total
     - 63.99
     - 45.54
     - 301.49

Internal power is 77% of the standard cells' share in the stage and
switching 22%. Leakage at TT is 0.01 mW a stage. The sign-off figure adds
each macro's allowance to the macro's own Liberty power, so the banks count
twice, once at 3.0 mW from their model and once at 2.5 mW. Of the 215 mW
outside the allowances, 126.5 mW is therefore the macros' own Liberty power,
which no layout change moves. The clock network and the registers stay too,
since the recovery touches no clock tree cell and the flip-flops are
already the smallest RVT scan flop. What the recovery can reach is the
36.2 mW of combinational logic and repair buffers, and the 0.55 mW of the
283 LVT and SLVT flip-flops. The target of 295.5 mW asks for 6.0 mW of
that, a sixth of it.

.. list-table:: What each cause can give back at most (TT, workload, mW)
   :header-rows: 1

   * - Cause and move
     - Stage (one)
     - Top
     - Block
   * - Cells faster than their paths need: LVT and SLVT to RVT of the same
       footprint (828 stage cells, 2,618 top cells)
     - 0.045
     - 0.130
     - 0.31
   * - Cells larger than their loads need: buffers and inverters above x2
       one size down (2,226 and 4,909 cells)
     - 0.108
     - 0.273
     - 0.71
   * - Buffers that timing no longer needs: every non-clock buffer removed
       (5,575 and 10,559 cells)
     - 1.02
     - 2.00
     - 6.09

The first two rows are timed power runs on the sign-off activity with every
such cell changed and no timing guard. The third is the buffers' own power,
a loose ceiling. Most of these buffers are needed. In the stage, 4,386 hold
buffers keep the SRAM inputs and the scan paths within hold at FF, and at
the top 4,587 slew buffers keep the long vector wires between the stages
within the slew limit. Taken together, and with the timing guards of
release 1.2 applied, the recovery is expected to give back well under
1 mW, so the target of 295.5 mW is out of reach of the moves that the
release allows. The recovery is run anyway, each move in a round of its own,
and its best figure is recorded.

Every cell that the 1.1 ECO added or resized has setup slack above 60 ps at
SS and hold slack above 26 ps at FF (458 cells in the stage, 0.19 mW, and
14 at the top). Most of the added cells are the copied cones, which the
read-back function needs, so they are no recovery target of their own.

The recovery keeps setup at each level at least 25 ps (stage) and 15 ps
(top) at SS on the old wires, and 20 ps and 10 ps once routed, and lets no
hold slack at FF fall below the read-back step's own worst. The cone cells
that the ECO copies are those of 1.1 (435 in the stage, 14 at the top), so
the ECO's sign-off allows 652 and 21 added cells as before.

Clock arrival of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With every clock net's wires and vias of 1.0 held (``make clock-wires``
passes at both levels), the stage's flip-flops are still clocked later than
in 1.0: sign-off's clock latency is 285.4 ps against 282.8 ps (+2.6 ps), and
the analysis extraction gives +2.76 ps (``make analysis-clock-coupling``,
``runs/r17``). The aim of 0 to 2 ps is missed. Since the clock wires are
those of 1.0, the whole shift comes from what lies beside them. Dropping
the coupling capacitors between the clock nets and the ECO's 448 new nets
(67.7 fF in all) takes the mean back by 2.88 ps, to 0.12 ps before 1.0; the
nets that the ECO rerouted couple 152.0 fF to the clock nets against
69.6 fF in 1.0, but move the mean by no more than the rest together
(-0.12 ps). The new nets lie beside the leaf and root nets of the hash
seeds' gated trees (``clknet_0__06567_`` +8.7 fF, ``clknet_leaf_3__06577_``
+6.5 fF, ``clknet_0__06566_`` +5.7 fF), where the read-back cones were
copied. Held wires stand wider only by their non-default rule's extra
spacing, and leaf nets have no rule, so new nets may run at the least
spacing beside them.

A keep-out of one track along every held clock wire, in every routing step
of both ECO stages, was tried next (``runs/r19``). The stage's patch did not
route with it: its new nets have to reach pins in the cone areas beside
19,942 widened clock segments, and each try that let go the held nets near
the router's knots left more violations (12, 25, 82, then 287 with the
clock nets alone held). The keep-out is off. In the same run the rule that
lets go held nets near a knot was corrected (it had let go far more nets
than its 2 um said), which moves the figure to +3.2 ps: +2.32 ps from the
new nets and +0.91 ps from the nets routed again. A rule of twice the
layers' spacing on every net that a routing step lays, the fourth try
(``runs/r20``), did not route either: 3,305 violations with every routed net
held, then 25,102 once the nets near them were let go. The aim stays missed
after four attempts; its best figure is r17's +2.5 to +2.6 ps.

Gated SRAM clocks (release 2.0)
-------------------------------

Release 2.0 rebuilds the function of release 1.1 from RTL to GDS with the
clock of every SRAM gated by that SRAM's own enable. The kit's SRAM models
charge 1.345 pJ on each rising and each falling clock edge whatever the
enables are, so a clock pin that runs every cycle draws 2.853 mW at 943 ps.
In release 1.1 the 42 SRAM clock pins drew 119.8 mW. The SRAMs' whole
Liberty power was 126.05 mW, and the monitor's 0.40 mW of leakage is not
part of that figure. The goal of 2.0 is at most 290.0 mW for the block at
TT on the workload.

.. list-table:: SRAM clock gates
   :header-rows: 1

   * - Clock pin
     - Gates
     - Enable at the gate's ``ENA``
   * - ``clk`` of each bank (``mau_bank_ram``)
     - 32, 8 in each stage
     - ``bank_enable`` of the crossbar, which also drives the bank's
       ``ce_in``
   * - ``wclk`` of each queue SRAM (``mau_queue_ram``)
     - 5
     - ``write_north`` (SRAMs 0 to 2) or ``write_south`` (SRAMs 3 and 4)
   * - ``rclk`` of each queue SRAM
     - 5
     - ``read_enable``

Each gate is an ``ICGx8DC_ASAP7_75t_R`` in ``mau_sram_clock_gate`` with
``scan_en`` on its test enable, and it drives one SRAM clock pin and
nothing else.

Gate cell
~~~~~~~~~

An SRAM clock pin is 25 fF in the SRAM's Liberty. Into that pin and 2 fF of
wire, the register gates' ``ICGx1_ASAP7_75t_R`` gives a rising slew of
385 ps at SS and 237 ps at TT, against the 60 ps limit on clock pins.
``ICGx6p67DC_ASAP7_75t_R`` still gives 62 ps at SS. ``ICGx8DC_ASAP7_75t_R``
gives 53 ps, so it is the gate used. Its ``CLK`` pin is 5.6 fF, so the
tree's leaves carry less load than with the SRAM pins on them.

.. list-table:: Gates into one SRAM clock pin and 2 fF of wire, 20 ps at
   ``CLK`` (OpenSTA ``report_dcalc``, the kit's Liberty)
   :header-rows: 1

   * - Cell
     - Corner
     - ``CLK`` to ``GCLK``, rise / fall (ps)
     - ``GCLK`` slew, rise / fall (ps)
     - ``ENA`` setup, rising / falling (ps)
   * - ``ICGx8DC``
     - SS
     - 44.4 / 40.8
     - 52.7 / 37.9
     - 115.5 / 79.2
   * - ``ICGx8DC``
     - TT
     - 30.7 / 29.3
     - 32.9 / 25.6
     - 74.7 / 55.7
   * - ``ICGx8DC``
     - FF
     - 22.4 / 22.1
     - 22.9 / 18.9
     - 52.3 / 42.2
   * - ``ICGx6p67DC``
     - SS
     - 48.1 / 43.3
     - 62.1 / 44.3
     - 115.2 / 79.2
   * - ``ICGx6p67DC``
     - TT
     - 32.8 / 30.9
     - 38.6 / 29.9
     - 74.7 / 55.7
   * - ``ICGx6p67DC``
     - FF
     - 23.7 / 23.1
     - 26.7 / 22.1
     - 51.7 / 42.2
   * - ``ICGx1``
     - SS
     - 192.1 / 151.5
     - 384.8 / 269.1
     - 64.1 / 49.1
   * - ``ICGx1``
     - TT
     - 121.0 / 103.2
     - 237.1 / 182.0
     - 45.0 / 35.6
   * - ``ICGx1``
     - FF
     - 81.7 / 74.3
     - 161.0 / 133.4
     - 30.4 / 26.3

With 40 ps at ``CLK`` the ``ICGx8DC``'s rise delay grows to 49.7 ps at SS,
34.6 ps at TT and 24.8 ps at FF, and its slew changes by less than 0.5 ps.

Clock arrival of the gates
~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM pins keep the windows of Clocking above: every sink at most 595 ps
at SS and 590 ps by the tree's aim, and every SRAM pin at most 20 ps ahead
of the flip-flops. Since the SRAM pin now lies behind its gate, the gate's
clock pin must be clocked ahead of the flip-flops by the gate's rise delay
at SS, about 45 ps (44.4 ps at 20 ps of input slew, 49.7 ps at 40 ps). The
stage's tree does this for the 32 bank gates and the top's tree for the 10
queue gates. Both tree scripts find each SRAM pin behind its gate, give the
gate's clock pin a target earlier by the gate's delay, and leave the SRAM
gates out of the levelling of the register gates. A gate whose clock pin is
levelled with the flip-flops puts its SRAM pin 44 ps late at SS and 22 ps
late at FF.

The gate gets faster from SS to FF than the tree does. Its delay at FF is
0.50 of its delay at SS, while a ``BUFx12f_ASAP7_75t_L``'s is 0.585 (0.58
for ``BUFx8``, 0.54 for ``BUFx4``), and the whole tree of 1.0 came to about
0.60 (every sink 558.5 to 587.9 ps at SS and 327.5 to 358.9 ps at FF in
r12). Where buffers make up the 44.4 ps advance at SS, it shrinks to about
26 ps at FF while the gate takes 22.4 ps, so an SRAM pin stands about 4 ps
further ahead of the flip-flops at FF than at SS. Wire speeds up less than
buffers from SS to FF, so an advance made partly of wire leaves the SRAM
pin further ahead still. Aim the SRAM pins at SS so that the
insertion-delay report at FF shows them within the 20 ps lead. Hold at the
SRAM inputs at FF gains whatever lead the SRAM pins have.

Enable timing
~~~~~~~~~~~~~

The gate's latch closes at the rising edge of the gate's own clock pin, so
its enable is timed by the clock-gating check at SS, with 5% OCV, against
an edge about 45 ps earlier than the flip-flops'.

A bank's ``bank_enable`` is the net that drives its ``ce_in``. It is
combinational, from rank 3's registers (the map and hash outputs), the
advance flip-flop, the stage's synchronized reset and the crossbar's shadow
registers, through the crossbar. The SRAM's own input register is rank 4,
and no flip-flop of the stage holds the chip enable. At the top, the write
gates' enables come from the return channels' ``out_valid`` registers, and
the read gates' enable from the queue's count and its fetch and head flags,
with ``pop`` from pass arbitration.

.. list-table:: Clock-gating check budget of a bank gate at SS
   :header-rows: 1

   * - Term
     - ps
   * - Period
     - 943
   * - Gate clock pin ahead of the launching flip-flops
     - -45
   * - ``ENA`` setup, rising enable
     - -115.5
   * - Setup uncertainty
     - -28
   * - OCV, 5% of the launch and gate clock paths below the stage's clock
       pin (about 290 and 245 ps)
     - -27
   * - Left for clock to output, logic and wire
     - 728

The same path into the SRAM's ``ce_in`` (setup 50 ps) had about 838 ps, so
the gate's check is about 110 ps tighter than the check that the path met
before. On the 1.2 layouts (sign-off runs ``mau_stage-rel12`` and
``mau_top-rel12``, ``func``, SS) the worst ``ce_in`` setup slacks are
63.9 ps (``u_bank4``), 72.7 ps (``u_bank6``) and 122.7 ps (``u_bank5``),
each from ``u_hash_unit.u_rank.data_out[622]``. Note that with the
placement of 1.2, ``u_bank4`` and ``u_bank6`` would miss the gate's check
by about 46 and 37 ps. The queue's worst are 172.8 ps (``wen_in``) and
186.6 ps (``ren_in``), which leave about 63 and 77 ps.

The 2.0 layouts, placed and repaired with the gates in the netlist, meet
every gate's check: flat timing at SS gives +87.2 ps at the worst bank gate
(``u_stage1/u_bank0``), +154.9 ps at the queue's write gates and +161.5 ps
at its read gates (``make analysis-gate-slack``, r21).

Test enable
~~~~~~~~~~~

``scan_en`` opens every gate in ``shift``, so every SRAM clock runs while
every SRAM enable is held low (``bank_enable``, ``write_north``,
``write_south`` and ``read_enable`` each include ``~scan_en``). The SRAMs
then neither read nor write, and keep their contents through the shift. In ``func`` ``scan_en`` is low and each gate follows its
enable alone.

Read data
~~~~~~~~~

A bank's read data is used in the cycle after its read, by the way compare
and the read-back mux of rank 5. The queue's read word is not. The prefetch
register loads it when ``load_head`` is asserted, which can be many cycles
after the read while the head waits for ``pop``. The queue relies on the
SRAM keeping its read word while it is not read, with its read clock
stopped in ``func`` and running with ``ren_in`` low in ``shift``.

Expected power
~~~~~~~~~~~~~~

``make sram-activity`` runs the workload on the RTL at 943 ps with a probe
in every SRAM gate, and counts the cycles in which each gate is open. The
run is 10,016 cycles. Sign-off's power check takes the workload's activity
over the whole run, since the top's sign-off settings set no power window.

.. list-table:: SRAM gates open in the workload run (``make sram-activity``)
   :header-rows: 1

   * - Group
     - Clock pins
     - Open cycles
     - Fraction
   * - Banks of ``u_stage1``
     - 8
     - 73,851
     - 0.9217
   * - Banks of ``u_stage2``
     - 8
     - 73,845
     - 0.9216
   * - Banks of ``u_stage3``
     - 8
     - 73,838
     - 0.9215
   * - Banks of ``u_stage4``
     - 8
     - 73,849
     - 0.9216
   * - Queue writes, north (SRAMs 0 to 2)
     - 3
     - 9,216
     - 0.3067
   * - Queue writes, south (SRAMs 3 and 4)
     - 2
     - 6,144
     - 0.3067
   * - Queue reads
     - 5
     - 15,360
     - 0.3067

The banks are idle through the configuration at the start of the run
(about 712 cycles) and open in 99.1% of the cycles after it. Each queue
port opens 3,072 times, once for each returning vector. A gated clock pin
draws 2 x 1.345 pJ in each open cycle. The SRAMs' other Liberty power
(leakage, data pins and output nets) does not change with the gates, and
is taken from the per-instance power of the 1.2 sign-off runs, which
matches r16 within 3 uW a stage. The 42 gates add about 0.18 mW net
(OpenSTA ``report_power`` at TT: 18.3 uW for a gate held open, 0.6 uW held
closed). Against that, each leaf net that drove a 25 fF SRAM pin in 1.1
now drives a 5.6 fF gate pin.

.. list-table:: Power by SRAM group, TT, workload (mW)
   :header-rows: 1

   * - Group
     - Release 1.1 (r16)
     - Release 2.0, expected
   * - Bank clock pins (32)
     - 91.28
     - 84.13
   * - Banks' other Liberty power
     - 5.52
     - 5.52
   * - Queue clock pins (10)
     - 28.53
     - 8.75
   * - Queue SRAMs' other Liberty power
     - 0.72
     - 0.72
   * - Monitor, Liberty power
     - 0.40
     - 0.40
   * - SRAM gates and their leaf nets
     - 0
     - 0.18
   * - Other standard cells
     - 88.64
     - 88.64
   * - Allowances of the specification
     - 86.40
     - 86.40
   * - Block
     - 301.49
     - 274.7

The stage's figure falls from 63.99 to 62.26 mW and the top's own figure
from 45.54 to 25.72 mW. If a power window were set to the traffic alone,
the banks would be open in 99.1% of the cycles and the queue ports in
33.0%, and the block would come to about 281.8 mW.

Layout of the gates
~~~~~~~~~~~~~~~~~~~

In the stage, the tree is built with the bank gates off the clock net. Each
gate is then placed beside its bank's clock pin, and a low-Vt leaf beside
each column of four banks drives that column's gates. The leaf takes the
clock from the level of the built tree that brings its banks nearest 10 ps
behind the flip-flops' mean by the tree's estimate, because routing makes the
banks about 6 ps earlier and the corner another 11 ps earlier at FF. At the
top, the ten queue gates stand beside their SRAMs on a branch of their own,
with its own tap on the delay line, so that the SRAMs load no net of the
flip-flops' tree.

The rebuilt stage holds the read-back logic of 1.1 as well, and its cells
grew by 3.7% over 1.0's. With the hold buffers of 1.0 it filled 54.7% of its
rows. The stage's hold repair may therefore use the kit's delay cells
(``HB1xp67`` to ``HB4xp67``, regular Vt), which give more delay for their
area, and every other repair keeps them barred. The stage then fills 53.7%.

Sign-off's power of 2.0 is 274.47 mW for the block and 61.905 mW a stage,
within 0.3 mW of the estimate above. The gates draw 0.58 mW with their
wires to the SRAM pins rather than 0.18 mW, the SRAMs' other power is
0.4 mW higher, and the other standard cells draw 1.1 mW less than in 1.1
(``make analysis-power``, r21).

Hold repair and spare cells (release 2.1)
-----------------------------------------

Release 2.1 keeps the RTL, outline, pins, floorplan, modes and constraints of
2.0, apart from the stage's boundary hold budget, and adds spare cells to
both levels for a metal-only ECO. The room for the spares comes from the
stage's hold repair, which in 2.0 was the largest single use of its rows.
2.1 is an all-layer release. The chip takes a new GDS, new timing views, a
new netlist and a new scan chain description, and the LEF of 1.0 stays.

Delay cells of 2.0
~~~~~~~~~~~~~~~~~~

Hold repair in the 2.0 stage placed 4,975 of the kit's delay cells and 21
buffers (314.7 um2, 7.4% of the standard-cell area). ``make
analysis-delay-cells`` follows every chain of them to the pins that it ends
at.

.. list-table:: Stage delay cells of 2.0 by where they end
   :header-rows: 1

   * - Class
     - Cells
     - Area
     - Cause
   * - scan inputs
     - 2,687
     - 157.1 um2
     - The chains were stitched after global placement in a serpentine of
       places, before the tree existed. 2,680 of them stand on the 3,334
       steps between clock leaves, and 2 on the 2,713 steps within a leaf.
   * - output ports
     - 836
     - 55.2 um2
     - Outputs held 50 ps after the stage's mean clock.
   * - input ports
     - 429
     - 38.2 um2
     - Inputs could change at the mean clock, while the port registers are
       clocked up to 11.6 ps (SS) and 20.3 ps (FF) after it.
   * - SRAM inputs
     - 127
     - 8.0 um2
     - Bank address and data pins.
   * - inside
     - 917
     - 56.3 um2
     - Registers on different leaves (hit select and way compare ranks, the
       input skid's mux, the hash seeds).

The stage's worst setup path of 2.0 (+26.6 ps at SS) ran from ``out_ready``
through a delay cell that hold repair put on the port's trunk, to the output
skid's gate enable. Repair had delayed the whole net for its hold loads.

Chain order after the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~

The stitch step still stitches the chains after global placement, so that
the placed netlist is a scan design. The tree step stitches them again once
the tree, the bank leaves and the delay line are built and before any
repair, so that the tree step's own hold repair sees only the new links.
The chains are cut from west to east by clock leaf, and each chain runs up
the half of its leaves nearer its ``scan_in`` and down the other half in
bands of 10 um of rows. Within a band the leaves follow from the latest
clock to the earliest at FF, so a step onto a later leaf falls only where a
band begins, and the step count at SS is reported beside it. Within a leaf
the flip-flops follow by nearest place. Each synchronizer's two flip-flops
are one unit, first stage then second, and a chain never ends on one.

Chain count, port names and the south-edge ports stay. The spare flip-flops
lengthen every chain, and each chain keeps the parity of its length in 2.0,
because a chain of odd length delivers its input inverted and the chip's
patterns count the inversions. The parities are odd, odd, even in the stage
and even, even, even, odd at the top, and the lengths differ by at most 2.

Boundary hold budget
~~~~~~~~~~~~~~~~~~~~

Every level boundary uses one split. The driving level holds its outputs H
after its own mean clock, and the receiving level takes an input as changing
H - D after its own mean. D is the lateness of the receiving level's clock
over the driving level's in flat hold timing: the receiving level's entry
late and the driving level's early, each with the 5% derates, plus each
level's own mean, less the common-path credit at the last pin that both
entries share. Each level's own timing already covers the variation inside
the level. ``make boundary-hold`` measures D for every boundary, direction,
corner and mode, and fails unless D and a margin of 2 ps fit within H less
H - D.

On the 2.0 layouts, D lies between -8.5 and +12.9 ps. The largest is the
ready link from stage 3 into stage 2 at SS, where the two stages part at the
trunk's root and 77 to 80 ps of each clock path is not shared. Between
stages 1 and 2, and 3 and 4, a branch buffer is shared and about 32 ps is
not. The top is later than the stages at FF and earlier at SS, so D changes
sign between corners for the top's boundaries.

The stage takes H = 30 ps and H - D = 14 ps, so the budget covers 16 ps,
3.1 ps above the largest D. The split leaves the input side 14 ps of the 28
ps that its port registers need at FF with the hold uncertainty, and the
output side 20 ps less than 2.0. The stage's sign-off port entries carry 14
ps as their least input delay. The top's own ports keep their budgets. The
top times every boundary with the stages' views, so any hold that the split
leaves uncovered appears there and is repaired on the top's link nets.

Hold repair off setup-critical trunks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold repair delays a net for all of its loads whose hold falls short, so a
trunk that also feeds a setup-critical branch delays that branch. Before
each hold repair, every net on a path with less than 40 ps of setup slack
(judged with ``scan_en`` low) gets its hold loads that are not on such a
path moved behind a buffer of their own, and the net itself is kept from the
repair. The delay then goes onto the hold branch. The 40 ps are the step's
own estimate, 13 ps above the worst setup path of 2.0 in sign-off.

Spare cells
~~~~~~~~~~~

A spare group holds cells for functional fixes, with tie cells of its own.

.. list-table:: Spare group
   :header-rows: 1

   * - Cell
     - Stage
     - Top
     - Use
   * - ``SDFHx1_ASAP7_75t_R``
     - 4
     - 2
     - state for a fix, stitched into the chains
   * - ``ICGx1_ASAP7_75t_R``
     - 1
     - 1
     - clock of the group's flip-flops
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - 1 each
     - any small function
   * - ``AOI22x1``, ``OAI22x1``
     - 2 each
     - 1 each
     - muxes and enables
   * - ``XOR2x1``, ``XNOR2x1``
     - 1 each
     - 1 (XOR2)
     - compare fixes
   * - ``INVx2``, ``BUFx2``
     - 4, 2
     - 1, 1
     - polarity and drive
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - 1 each
     - the group's inputs
   * - area
     - 3.47 um2
     - 1.85 um2
     -

Every spare is named ``eco_spare_g<group>_<role><index>``, a prefix that no
RTL name uses (the RTL has ``u_spare`` registers and gates). The gates'
inputs are on the group's tie-low net and their outputs are open. The gates,
tie cells and tie nets are dont_touch, and the top's scan stitch, which
removes buffers without loads, leaves the spares alone.

Nearly every register of the stage is behind a clock gate, and a rank
freezes while the link stalls, so a spare flip-flop on the free clock could
not hold state in a frozen rank. Each group's flip-flops therefore run
behind the group's own register clock gate. Its enable is tied high and its
test enable is ``scan_en``, and the tree levels it like the register gates,
so the spare flip-flops sit in the flip-flops' window. An ECO that adds
state to a rank moves the gate's enable onto the rank's enable in metal,
with no new clock wire. The flip-flops take D from the tie-low cell.

The groups are placed after global placement. A greedy cover puts a group
within 15 um of every flip-flop and logic gate in the stage (buffers, delay
cells, clock buffers and tie cells aside), and more groups go where the spares stand
thinnest until they reach their share of the cell area at insertion, 2.5%
in the stage and 3.0% at the top, whose cell area then grows by about a
third. The finished layout is held to 20 um of reach and to 2 to 3% of the
cell area. At the top, where later repair can put a gate further off, the
routed ECO moves any flip-flop or logic gate beyond 20 um straight towards
its nearest group until it stands 18 um from it. On the top of r25 it found
none (worst 17.63 um); on an intermediate top it moved an OA21 that the
tree step's repair had made from 20.76 to 18.05 um. Groups at the top stand in the channels between stages and in the
monitor gap as well as in the west and east regions, and keep out of the
monitor's keep-out and the fences.

Cells that global placement left over a macro are counted at the macro's
nearest edge, where legalizing takes them, and each SRAM clock gate at its
SRAM's clock pin, where the tree step places it. At the top the cover uses
17 um, because 15 um took 47 groups, 3.4% of the finished top's cells, and
cells moved less than 1 um from their estimate in the stage. A group whose
place falls in one of the top's fences joins that fence.

The stage holds 35 groups (121.5 um2, 2.9% of its cells and 1.5% of its
rows) and the top 38 (71.3 um2, 2.8%, r25). The stage's groups move the placed
utilization aim from 48.5% to 49.9% of the rows. Their
flip-flops add 140 clock sinks and 35 gates to the stage's tree, and 76 and
38 to the top's, and the spares draw only leakage and the clock power of
their gates and flip-flops.

A metal-only ECO keeps the base layers, so this release fixes what it will
need of them: the group mix and reach, a tie cell of each kind per group,
clocked and stitched spare flip-flops behind their own gate, and filler
cells that a metal change can leave in place.

Top tree with the spares
~~~~~~~~~~~~~~~~~~~~~~~~

The top's tree levels the spare gates with the register gates. The tree
step's repair moved the top's flip-flops 11 to 24 ps later than the tree's
estimate without touching a tree cell, so the tree cells, the clock gates
and the spare flip-flops are kept from repair, and the flip-flops' tap on the
delay line is sized again after repair. Where the shift comes from was not
traced.

Sign-off's flat timing reads the built tree 5 to 11 ps later than the tree
step's estimate (r24: 570.1 against 580.9 ps at SS; r25: 564.4 against
569.4 ps). Its extraction, the same at every corner, gives the tree's nets
7 to 12% more capacitance than the layout tool's (r24: ``clknet_0_clk``
39.4 against 35.3 fF, ``clknet_2_0_0_clk`` 14.6 against 13.1 fF), and the
difference builds up along the tree. The SRAM branch, with large buffers
and a wide trunk that sign-off reads 3% lighter, lands 0 to 4 ps before its
aim. So the top's flip-flops aim at 565 ps and the queue SRAM pins at
576 ps, which keeps the SRAMs within 10 ps of the top's mean either way.

The spare groups stand apart from the other loads of their leaves, so their
routed clock wires come out later than the tree step's estimate: in r24 the
latest spare flip-flops stood 21.6 ps after the top's mean and reached
602.5 ps at SS. Moving every late spare gate up the tree at the tree step
overshot, to a spread of 70 ps. The routed ECO step therefore levels the
gates again on extracted wires: a register clock gate whose registers are
later than the rest by more than a third of its driver's delay moves to the
driver's input, a driver left without loads is removed, and the moved nets
are routed again and extracted before the ECO's timing repair, which covers
the new scan shift paths. In r25 it moved four spare gates and removed the
three leaves that had driven only such gates. Every sink then lies at 558.3
to 588.1 ps at SS, the top's flip-flops at 562.5 to 588.1 ps with a mean of
569.4 ps, the port registers at 562.6 to 576.7 ps, and no SRAM leads its
level's flip-flops by more than 6.1 ps at SS (``make clock-report``).
