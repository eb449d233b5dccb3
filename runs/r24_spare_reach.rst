r24: the spare reach judged in full on the 2.1 layouts
=====================================================

What was run
------------

Both levels were built again from synthesis to GDS from commit 5bcb332,
whose flow is that of d1e6397 (r23), in a new build folder. ``make
update-views`` then left ``views/`` unchanged, so the layouts are those of
r23. On them: both sign-off runs with the release bars (``make
signoff-stage`` and ``make signoff-top`` with ``SIGNOFF_ARGS=--release``),
``make own-checks`` with the floorplan check of 98a33ed, and that check also
on the top and stage built by the flow of a6a1afb (a second build folder).
Build steps ran with 8 threads, the checks with 3 sessions at once. The scan
shift simulations and ``make handoff`` were not run again; the layouts and
netlists are those of r23.

The reach rule
--------------

Until 98a33ed the floorplan check left out of the spare reach every gate
that timing repair had made (``SOURCE TIMING``) whose neighbours were all
buffers, and every clock inverter (``CKINV*``) wherever it stood. The rule
had been added when the top built by the flow of a6a1afb failed the reach
on one AND2 that the tree step's setup repair had put among the buffers of
a long wire in the north channel. Neither exclusion is in the implementation
plan, which leaves out buffers, delay cells, clock buffers and tie cells.
The check now judges every other flip-flop and logic gate at both levels and
names each one beyond the reach with its place and distance.

Results
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Stage
     - Top
   * - 2.1 (r23 layouts), cells judged
     - 21,307 (9 more than before: 7 CKINV cells, 2 repair inverters)
     - 7,702 (1 more: a repair NOR2)
   * - 2.1, beyond 20 um; worst
     - 0; 15.50 um at ``_27284_``
     - 0; 17.55 um at ``_09297_``
   * - 2.1, cells that the former rule left out
     - ``rebuffer1311`` and ``rebuffer1355`` (INVx2), 8.38 and 11.41 um
     - ``remap9458`` (NOR2x1), 0.93 um
   * - flow of a6a1afb
     - 0 beyond; 15.50 um
     - 1 beyond: ``remap9682`` (AND2x2_ASAP7_75t_SL) at 402.79 197.78,
       49.16 um from the nearest group; the check fails

The 49 um gate belonged to the build of a6a1afb only. In the 2.1 layouts
every flip-flop and logic gate stands within 20 um of a group, so the
layouts were not changed.

The seven CKINV cells of the stage are data-path inverters (five from
synthesis, two from timing repair), not clock-tree cells; the stage's tree
uses buffers and clock gates only.

Sign-off and own checks
-----------------------

- SIGNOFF PASS ``mau_stage`` (29 checks; setup +43.3 ps at SS, hold
  +11.8 ps at FF, 62.160 mW) and ``mau_top`` (31 with the power goal; setup
  +15.2 ps, hold +10.3 ps, 275.54 mW), equal to r23.
- ``make own-checks``: every check but two passes, as in r23. The timing
  view check first stopped on the missing routed netlists, which ``make
  own-checks`` does not build; it ran again once they were written. The insertion
  report fails (every sink 557.3 to 602.5 ps at SS, the latest being spare
  flip-flops of the top, against the 595 ps cap; a queue SRAM 22.1 ps ahead
  of the top's flip-flops' mean against 20 ps), and the timing views fail
  (the stage's view 16.06 ps pessimistic for hold at ``in_valid``). Port
  registers 567.6 to 591.1 ps at SS; skew 45.2, 38.5 and 37.2 ps at SS, TT
  and FF; vector links against the chip's clock setup +38.6 ps (SS), hold
  +18.6 ps (FF).
