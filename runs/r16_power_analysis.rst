r16: analysis of release 1.1 before the power recovery
======================================================

What was run
------------

Three analyses of the 1.1 layouts (r14), with the scripts in
``scripts/analysis/``, before any recovery run:

- ``power_breakdown.py`` splits the per-instance power of the 1.1 sign-off
  runs (``mau_stage-eco``, ``mau_top-eco``, TT, the workload's activity) by
  group, unit, family and threshold flavour, and times power again with
  changed masters to bound each recovery move (6 minutes);
- ``eco_cell_slack.py`` times the 1.1 netlists on the sign-off parasitics
  and reports the slack through every cell that the read-back ECO added or
  resized (2 minutes);
- ``clock_wires_back.py`` puts the 1.0 wires of the 11 clock nets that the
  1.1 ECO rerouted back into the 1.1 stage, extracts the three layouts (1.0,
  1.1 and the mixed one) alike and times the clock arrivals at SS (2
  minutes).

The scripts read ``build/signoff`` and ``build/eco`` of the 1.1 build and
write to ``build/analysis``. Their summary tables are in the implementation
plan, section "Clock routing and power recovery (release 1.2)".

Power
-----

The breakdown reproduces sign-off's figures to 1 uW::

  stage: power_mw = instances 43.986 + 8 x fakeram_256x64 allowance 2.5 = 63.986 mW
  top: power_mw = instances 39.144 + 5 x fakeregfile_64x64 1.2 + 1 x tv_monitor 0.4
       + 4 x stage 63.986 = 301.489 mW

.. list-table:: Stage and top by group, TT, workload (mW)
   :header-rows: 1

   * - Group
     - Stage cells
     - Stage internal
     - Stage switching
     - Stage leakage
     - Top cells
     - Top internal
     - Top switching
     - Top leakage
   * - clock network
     - 578
     - 1.424
     - 2.158
     - 0.004
     - 228
     - 0.502
     - 0.676
     - 0.002
   * - registers
     - 6,050
     - 7.340
     - 1.268
     - 0.002
     - 2,833
     - 2.347
     - 0.161
     - 0.001
   * - combinational
     - 20,494
     - 2.479
     - 5.108
     - 0.004
     - 15,776
     - 2.139
     - 3.643
     - 0.024
   * - macros
     - 8
     - 22.821
     - 0.347
     - 1.031
     - 10
     - 28.575
     - 0.031
     - 1.044

By unit, the stage's largest standard-cell shares are the unnamed synthesis
cells (4.03 mW), the clock leaves (2.63), the bank crossbar (2.04), repair's
``rebuffer`` cells (1.79), the hash unit (1.72) and the hold buffers (4,386
cells, 1.25). At the top they are the queue (29.46, of which 29.25 are its
SRAMs), the slew buffers on the vector wires (4,587 cells, 2.54), the
``rebuffer`` cells (1.61) and the clock leaves (0.75).

Upper bounds of the recovery's moves, each alone and without a timing
guard, from timed power runs with the masters changed::

  (a) every non-clock LVT/SLVT cell to RVT   stage 0.045  top 0.130  block 0.312 mW
  (b) non-clock BUF/INV above x2 one down     stage 0.108  top 0.273  block 0.706 mW
  (c) every non-clock buffer removed          stage 1.023  top 2.003  block 6.094 mW (own power only)

Cells of the 1.1 ECO
--------------------

All 458 cells that the 1.1 ECO added or resized in the stage have setup
slack above 60 ps at SS (404 above 100 ps) and hold slack above 26 ps at FF;
they take 52.4 um2 and 0.19 mW. The top's 14 copied cells have 221 ps of
setup and 49.6 ps of hold. Thirteen of the stage's resized cells are in
fact swaps of flavour (for example ``OR2x6_ASAP7_75t_L`` to
``OR2x2_ASAP7_75t_R``). These sessions match sign-off's hold exactly and
its setup within 1.5 ps.

Clock wires
-----------

.. list-table:: Stage flip-flops' clock arrival at SS, from the stage's ``clk`` pin (ps)
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
     - 1.1 with the 1.0 clock wires
   * - mean
     - 287.72
     - 294.21
     - 292.17
   * - latest
     - 295.11
     - 304.50
     - 298.90

Of the 6.5 ps, 2.0 ps go with the clock wires themselves and 4.4 ps with
the signal wires that the ECO laid beside them and the new pin loads. The
net ``clknet_leaf_0_clk``, which feeds every flip-flop, shows both: its
worst wire delay is 8.75 ps in 1.0, 13.90 in 1.1 and 9.55 with its own
wires of 1.0 back.

What failed or was not checked
------------------------------

- The mixed layout is not legal: 46 nets touch another net's metal where
  1.1's signal wires took the old clock tracks. Extraction refused it
  (RCX-0577) until told to allow connection faults, so the split of the
  6.5 ps is indicative.
- The extraction here sets no via resistance, unlike sign-off's, and times
  the stage alone; its arrivals count from the stage's pin, not the
  block's.
- Bound (c) is the buffers' own power, not a timed run with them removed.
