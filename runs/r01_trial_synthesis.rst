r01: trial synthesis of the stage
=================================

The stage was synthesized at 943 ps against the SS libraries for each
allowed value of ``TABLES``, with registers kept and flip-flops mapped to
cells that have a scan twin.

.. list-table::
   :header-rows: 1

   * - ``TABLES``
     - Cells
   * - 3
     - 14,870
   * - 4
     - 17,057
   * - 5
     - 19,436

No value reaches the estimate of 28,000 cells per stage, and 5 comes
nearest, so the package sets ``TABLES`` to 5. The estimate allowed for more
logic per table than the RTL needs. The top synthesized to 7,682 cells
against its estimate of 15,000, with the four stages as hardened blocks.

The synthesis of the current RTL gives 19,231 cells, 6,050 of them
registers, and meets 943 ps by its own layout estimate with 2 ps to spare.
Its latest path runs from the stage's registered reset copy to ``out_valid``.
