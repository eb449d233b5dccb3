r02: stage placement
====================

The stage was floorplanned from the outline in the plan and placed at
943 ps with scan flip-flops and clock gates in the netlist.

First run
---------

Placement missed by 44.4 ps. Every failing path ended at an SRAM address
pin and started at the registered ``stage_id``::

    stage_id_reg[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)      75.0
    ...  20 cells of the entry-command decode and row multiplexer
    u_bank0.u_ram/addr_in[6] (fakeram_256x64)          909.4
    slack (VIOLATED)                                   -44.4

The crossbar compared the configuration vector's stage field with
``stage_id`` and decoded the bank of an entry write in the cycle that
drives the SRAM pins, and that select steered the address multiplexer of
every bank.

Fix
---

The hash rank now registers each bank's entry-write select, one rank ahead
of the crossbar, so the select reaches the address multiplexer from a
flip-flop. The SRAM inputs are still driven from rank 3, as the plan
requires.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - worst setup slack
     - -44.4 ps
     - +11.0 ps
   * - total negative slack
     - -60.6 ps
     - 0
   * - placed cells (and taps)
     - 22,516 (2,638)
     - 21,715 (2,638)
   * - utilization of the rows
     - 50.0%
     - 49.2%
   * - SLVT share
     - 2.9%
     - 1.4%

The second run also holds the RTL change that writes the action unit with
constant part-selects. Equivalence of the placed netlist with the RTL
passed (``scan_en`` held at 0, the eight banks compared at their pins). The
worst path now runs from the rank-2 registers into the hash rank.

The layout check (``flow/stage/check_layout.py``) passes on the placed
stage. It was seen to fail on a bank turned to MX, a vector pin moved off the
west edge, a routing limit of M7, a utilization target of 60% and a plan of
four scan chains.

Not run: clock tree, hold repair, global and detailed routing. The clock is
ideal, so the slack leaves out skew and insertion delay.
