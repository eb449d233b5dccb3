Integration notes
=================

Kanjiroba-MAU is delivered as one hardened block, ``mau_top``, that abuts
the parser on its west edge and reaches the deparser across a channel on its
east edge. This note tells you what the block expects from the chip around
it. The ports, the vector format and the configuration commands are in the
interface specification, and the floorplan and clocking in the plan.

Clock and reset
---------------

``clk`` enters near the middle of the south edge. The chip's clock plan
balances the block at an insertion delay of 595 ps at SS, and the block's
tree puts its port registers between 560 and 595 ps at SS so that the port
budgets below hold against that latency. By sign-off's extraction of the
routed block, every flip-flop, SRAM clock pin and the monitor's internal
clock lie at 557.0 to 592.3 ps at SS (skew 35.3 ps), 415.4 to 441.4 ps at
TT and 329.1 to 353.3 ps at FF, and the port registers at 575.0 to
591.4 ps at SS. The vector links were also timed against a clock at 595 ps
(SS), 444 ps (TT) and 358 ps (FF) and meet setup by 91.8 ps and hold by
22.0 ps. If your tree reaches the block at another latency at TT or FF,
time the links again with ``make flat-timing``. ``rst_n`` is asynchronous at the
pin and is synchronized inside the block. The block is in reset two cycles
after ``rst_n`` is sampled low and leaves reset two cycles after it is
sampled high, and the stages follow two cycles later.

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

Supplies
--------

``VDD`` and ``VSS`` come from flip-chip bumps on a 50 um grid, and the
block's M8 and M9 mesh is laid out under that assumption until the chip's
bump map exists. ``VDDA`` feeds only the monitor, from two bumps of its own
in the gap between stages 2 and 3, and must not be joined to ``VDD``. The
static IR drop is held to 2.0% inside the top level and 1.0% inside each
stage, 3% in all, and ``VDDA`` to 2%.

Monitor
-------

The thermal and voltage monitor is a black box. The block's views of it
(LEF, Liberty for SS, TT and FF, and a behavioural model) are written from
the data sheet figures. These readings of the data sheet are assumptions of
this project and must be confirmed by the monitor's owners:

- pin names ``clk``, ``start``, ``sel``, ``code[11:0]``, ``done``, ``VDDA``
  and ``VSS``, all on the west edge;
- a conversion starts when ``start`` is sampled high, ``sel`` 0 selects
  temperature and 1 voltage;
- ``done`` falls within 40 ns of the start and rises at most 1,500 ns later;
- ``code`` is stable while ``done`` is high.

Scan
----

The block has sixteen scan chains. ``scan_en`` high shifts every chain at up
to 250 MHz, opens every clock gate and holds every SRAM disabled. Chains 0
to 3 run through the top level (707 to 710 flip-flops each), and chains 4
to 15 through the stages, three a stage, of 2,016 or 2,017 flip-flops.
The scan flip-flops drive their inverted output into the next, so a chain
inverts the shifted data once for each flip-flop it holds, and a chain of
odd length (chain 3, and every stage chain of 2,017) delivers the complement of
what entered.
