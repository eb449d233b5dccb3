r17: read-back ECO with the clock routing held, and power recovery
=================================================================

What was run
------------

Release 1.2 on the routed databases of 1.0, by ``make eco-top`` in the
working build (``build/rel12``): the read-back ECO of 1.1 again (synthesis of
the patched RTL, cones, ``11_patch``), its routing (``12_route``) and repair
in rounds (``13_eco``) with the clock routing held, then power recovery in
rounds (``14_power``), the stage first and the top on the stage's new views.
Then the whole sign-off of ``mau_stage-rel12`` and ``mau_top-rel12``, both
scan shift simulations of the 1.2 netlists and every own check on the 1.2
layouts (``make eco-scan-sim eco-own-checks``), ``make handoff``, and the
two analyses of the result (``make analysis-power``,
``make analysis-clock-coupling``). The analysis that came first is r16.

Every routing step of both levels runs in a scratch design read from DEF,
in which the held nets are special nets that the router neither routes nor
moves (``flow/eco/hold.py``, ``flow/eco/held_route.tcl``). The changed nets'
wiring is then spliced into the DEF that went in, so every held net keeps
its text. Each layout session starts from the DEF that the last routing
step wrote (``flow/eco/rounds.py``). Every routed net is held first, and a
knot that the router can't untie lets go the held nets within 2 um of it
for the next try (up to three); only then does the step fall back to
holding the clock nets alone.

Recovery
--------

Each recovery round is one kind of move, checked on the old wires, routed,
and checked again at the start of the next round, which takes it back if it
broke a guard. The stage keeps 25 ps of setup on the old wires and 20 ps
once routed, the top 15 and 10, and no round may let hold at FF fall below
the read-back step's own worst or add a pin over the slew limit. Clock tree
cells, every cell that the clocks reach on the way to the registers, and in
the stage every cell on a path from or to a port are left alone.

.. list-table::
   :header-rows: 1

   * - Round
     - Move and its cause
     - Stage
     - Top
   * - 1
     - a higher threshold of the same footprint, where a cell is faster
       than its paths need; no routing
     - 74 cells kept of about 500 tried
     - 2,387 cells kept of 2,587 tried
   * - 2
     - the next smaller drive that is no wider, where a cell is larger than
       its load needs; its nets routed again
     - taken back (see below)
     - taken back
   * - 3
     - buffers with 40 ps of setup and of hold to spare beyond the guards,
       which timing no longer needs
     - none qualifies
     - none qualifies
   * - 4
     - a check of the round before
     - nothing to take back
     - nothing to take back

What the recovery did not try, and why:

- No clock tree cell, clock net, clock gate or register's clock pin
  changed, since the clock routing and the tree are to stay those of 1.0.
- No flip-flop was made smaller: every one is already ``SDFHx1``, the
  smallest scan flop, and 6,050 of the stage's 6,050 and 2,830 of the
  top's 2,833 are RVT.
- No hold buffer went: each stands where hold at FF needs it, the SRAM
  inputs and the scan paths, and removing one lowers hold slack, which the
  guard forbids.
- No slew buffer of the top's vector wires went: without them the wires
  between the stages break the slew limit.
- No cell moved, so no sizing that needs a wider cell and no new placement.

Failures on the way
-------------------

- The first held route of the stage's patch held every routed net and left
  9 violations at two knots beside copied cells, which three calls of the
  router did not untie::

      violation type: Short
        srcs: net:_07481_ net:_14006_
        bbox = (15.7270, 84.3480) - (15.7910, 84.3660) on Layer M2

  Holding the clock nets alone routed it clean in 33 s. The routing step
  now lets go the held nets near each knot and tries again, and falls back
  to holding the clock nets alone only after three tries.
- ``read_def -incremental`` brought back no wires, only pins and
  components, so a session can't take the scratch design's routing back.
  Each routing step now ends its session, and the next one starts from the
  spliced DEF.
- The layout tool's own power recovery (``repair_timing -recover_power``)
  changed no cell on the stage. The recovery moves are now the flow's own
  (``flow/eco/recover.tcl``), each checked with the timer.
- The global router's incremental session took the wires off every net of a
  cell that changed threshold (GRT-1347), and the route that followed moved
  wires and cost 8 ps of setup. Threshold rounds now run outside an
  incremental session, and an export with no new unrouted net is taken as
  it is.
- Rounds of smaller sizes met the guards on the old wires and broke them
  once routed: setup +5.9 ps and hold +7.4 ps at the first try, -36.2 ps at
  the clock gates' enables of the hash seeds with every routed net held.
  Each was taken back. Sizes are now limited to cells no wider than before
  (``XOR2x1`` is wider than ``XOR2x2`` and overlapped fillers, DPL-0033),
  with 40 ps of setup and 20 ps of hold to spare.
- Sign-off found the stage's ``hold3961/Y`` at 369 ps of slew (limit 320)
  after the recovery made it RVT; it drives four banks' write data. The
  flow's own report missed it. Changed cells now keep their outputs under
  272 ps, and a round that adds a pin over the limit is taken back.
- The top's clock trunk, laid by hand, has nets that are not clock nets in
  the database, and its buffers were swapped, which moved the stages' clock
  by 11 ps at FF (hold -0.9 ps at ``u_stage4/scan_in[1]``). The recovery now
  keeps every cell that the clocks reach on their way to the registers.
- Sessions started from DEF left filler cells without supply pins
  (132,537 faults in the layout check), since DEF keeps no rules of global
  connection. Every session now sets them again.
- The read-back repair ran out of rounds with two slew violations left
  (``eco_154/B`` 330 ps). It now keeps 8% of the slew limit in hand, has
  four rounds, and repairs setup below 20 ps.
- A scan simulation started with ``THREADS=4`` on the command line changed
  the synthesis stamps of 1.0 and 1.2, and both were synthesized again.
  Runs are started without it, and pinned to the Makefile's counts.
- With the clock wires held, the stage's flip-flops were clocked 30.7 ps
  later at SS than in 1.0 (sign-off's clock latency 313.5 ps, 282.8 in
  1.0). The wires were those of 1.0, but the held nets, as special nets,
  keep no non-default spacing, and the router laid the ECO's nets at the
  least spacing beside them. Extracted by sign-off, ``clknet_0_clk`` went
  from 12.7 to 21.0 fF, ``clknet_leaf_0_clk`` from 17.8 to 31.0 fF, with
  single neighbours at 3.6 fF of coupling each (``_06113_``,
  ``eco_net283_Y``). Each held wire of a rule with more spacing now stands
  wider by the difference along its sides in the scratch design; the
  violations that those widened shapes make among themselves are left out
  of the count. On the 1.1 patch this took ``clknet_0_clk`` back to
  13.15 fF (13.08 in 1.0) and ``clknet_leaf_0_clk`` to 18.46 fF (18.30).
- A new hold buffer at the top had no access point with every routed net
  held (DRT-0073, ``hold11/Y``), which stopped the router. The scratch
  session now reports it as a violation at the cell, and the step lets go
  the nets around it.

Result
------

The stage of 1.2 signs off::

    SIGNOFF PASS mau_stage-rel12: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: power_mw=64.045 setup_slack_ns=0.035593 hold_slack_ns=0.010736 cell_area_um2=4216.2

``[frozen]`` passes with the 22 removed cells of the read-back ECO listed;
``cells_added`` is 448 (at most 652) and ``cells_moved`` 0. The clock wire
check passes at both levels (0 of 579 and 0 of 229 clock nets differ from
1.0) and fails on the 1.1 stage (11 of 579).

.. list-table:: Stage against 1.0 and 1.1 (sign-off, func)
   :header-rows: 1

   * - Figure
     - 1.0 (r10)
     - 1.1 (r14)
     - 1.2
   * - power at TT, workload
     - 63.410 mW
     - 63.986 mW
     - 64.045 mW
   * - clock network, registers, logic
     - 3.560, 8.591, 7.249 mW
     - 3.586, 8.610, 7.591 mW
     - 3.616, 8.614, 7.614 mW
   * - clock latency at SS (mean at the registers)
     - 282.8 ps
     - 289.9 ps
     - 285.4 ps
   * - setup at SS, hold at FF
     - +50.8, +13.1 ps
     - +47.5, +11.4 ps
     - +35.6, +10.7 ps
   * - cells added, removed, resized
     - \-
     - 445, 22, 13
     - 448, 22, 64
   * - static IR drop, DRC
     - 0.342%, 0
     - 0.343%, 0
     - 0.343%, 0

The top of 1.2 passes every check but its power goal::

    SIGNOFF FAIL mau_top-rel12 (not signed off): 30 passed; failed: record; open: goals; not applicable: antenna, faults
    fail power_mw: 301.61 (at most 295.5) [open: ...]
    figures: power_mw=301.61 setup_slack_ns=0.02921 hold_slack_ns=0.010068 cell_area_um2=2388.5 wire_length_um=2.6505e+05

The ``record`` check failed only because ``runs/signoff.csv`` had no row for
``mau_top-rel12`` yet. The rows were written by a run of the checks that
give the recorded figures (``--only bench,size,placement,structure,routing,
power,slack,exceptions,constrained,record --record``), which gave the same
figures, and are committed. ``[frozen]`` passes with the 10 removed cells of
the read-back ECO listed; ``cells_added`` is 15 (at most 21), ``cells_moved``
0, and 2,387 cells changed master (2,384 by the recovery's threshold round).

.. list-table:: Block against 1.0 and 1.1 (sign-off, func, and own checks)
   :header-rows: 1

   * - Figure
     - 1.0 (r11, r12)
     - 1.1 (r14)
     - 1.2
   * - power at TT, workload (``power_mw``)
     - 299.18 mW
     - 301.49 mW
     - 301.61 mW
   * - top's own cells: clock network, registers, logic
     - 1.492, 2.508, 5.492 mW
     - 1.492, 2.508, 5.492 mW
     - 1.492, 2.508, 5.381 mW
   * - top setup at SS, hold at FF
     - +17.4, +10.1 ps
     - +17.5, +10.1 ps
     - +29.2, +10.1 ps
   * - flat ``func``: setup at SS, hold at FF
     - +22.5, +3.8 ps
     - +15.6, +7.4 ps
     - +30.3, +5.7 ps
   * - latest sink at SS, skew; port registers
     - 587.9 ps, 29.4 ps; 564.6 to 581.3 ps
     - 588.5 ps, 30.0 ps; 564.6 to 581.3 ps
     - 587.9 ps, 29.4 ps; 564.6 to 581.3 ps
   * - stage flip-flops' mean at SS, from 1.0
     - \-
     - about +7 ps
     - +2.5 to +2.6 ps (aim 0 to 2: missed)
   * - static IR drop, stage + top
     - VDD 1.62%, VSS 2.11%, VDDA 0.19%
     - VDD 1.64%, VSS 2.13%, VDDA 0.19%
     - VDD 1.64%, VSS 2.13%, VDDA 0.19%
   * - DRC (sampled windows), LVS
     - 0, pass
     - 0, pass
     - 0, pass
   * - cells added, removed, changed master (top)
     - \-
     - 14, 10, 0
     - 15, 10, 2,387
   * - timing views against the routed netlists
     - 0.13 ps optimistic, 5.09 pessimistic
     - 0.09, 5.11
     - 0.18, 1.98

Power at TT on the workload of 1.2, 301.61 mW, is 0.12 mW above 1.1's and
6.1 mW over the goal of 295.5 mW (``make analysis-power``). The top's own
logic gave back 0.111 mW by the threshold round; each stage took 0.059 mW
more than in 1.1: its clock network 0.030 mW more, since the ECO's new nets
now lie beside the held clock wires (below), and its logic 0.023 mW more,
from the read-back repair. The stage's threshold round changed 70 cells; the sign-off
figures do not separate their saving from the read-back repair's additions,
and r16 bounds the stage's whole threshold move at 0.045 mW.

Flat hold at FF is +5.7 ps, against +7.4 ps in 1.1, on the same path
(``in_flags[3]`` to ``u_input_skid.u_head.data_out[261]``) with the same
cells and delays. The difference is the input delay's reference: the port
budgets count from the mean clock arrival of the registers, and that mean
moved with the stages' flip-flops. The recovery changed no cell on the path.
Flat timing of the read-back step's own databases (``13_eco``) was not run,
so the flat part of the hold guard is judged only by this reading of the
path; each level's guard was checked by the flow at every round.

Every own check passes on the 1.2 layouts (``make eco-own-checks``) except
the insertion check, which fails on the mean window alone::

    clock insertion: FAIL SS: u_stage1 flip-flops mean 571.3 ps is +2.5 ps from the reference's 568.8, outside 0 to 2
    clock insertion: FAIL SS: u_stage2 flip-flops mean 572.2 ps is +2.6 ps from the reference's 569.6, outside 0 to 2
    clock insertion: FAIL SS: u_stage3 flip-flops mean 569.4 ps is +2.6 ps from the reference's 566.8, outside 0 to 2
    clock insertion: FAIL SS: u_stage4 flip-flops mean 569.2 ps is +2.6 ps from the reference's 566.6, outside 0 to 2

The monitor interface passes with less margin than in 1.1: the code bus
from the monitor to its capture registers has +46.5 ps at SS, against
+136.4 ps in 1.1, because the top's threshold round moved five of the path's
ten buffers (``rebuffer914``, ``rebuffer915``, ``rebuffer6988``,
``rebuffer6990``, ``load_slew13221``) from LVT and SLVT to RVT, 90 ps
more in all; the path crosses half the block, and the round's guard of
15 ps let it go. Every sink is within the aim of 590 ps (latest 587.9 ps). The clock wire
check passes at both levels (0 of 579 and 0 of 229 clock nets differ from
1.0), flat timing passes in every mode and corner, the port budgets, IR
split (sums above), floorplan (stage 53.4% utilized, channels 11.856 to
12.000 um, SLVT 1.0% of the top's cells), timing views, monitor interface
(worst +46.5 ps), bounds (9 and 6 cycles), four-state reset (5 of 5) and
monitor views pass. Both scan shift simulations pass on the 1.2 netlists (3
chains a stage, 16 at the block).

Clock arrival split
-------------------

``make analysis-clock-coupling`` extracts the 1.0 and 1.2 stage layouts
alike, times them at SS, and times the 1.2 extraction again without the
coupling capacitors between the clock nets and the ECO's new nets::

    mean flop arrival 1.2 - 1.0: +2.76 ps
      due to the ECO's new nets beside the clock wires (1.2 - 1.2 less new nets): +2.88 ps
      the rest: rerouted nets, the nets behind them, pin loads (1.2 less new nets - 1.0): -0.12 ps
    coupling of the clock nets to the new nets: 67.65 fF
    coupling of the clock nets to the rerouted nets: 69.59 fF in 1.0, 152.03 fF in 1.2

With the clock wires of 1.0 in place, the remaining shift comes from the
448 new nets of the read-back cones, routed beside the leaf and root wires
of the hash seeds' gated trees (``clknet_0__06567_`` 15.5 to 24.2 fF,
``clknet_leaf_3__06577_`` 8.4 to 14.9 fF, ``clknet_0__06566_`` 13.7 to
19.4 fF). The held wires stand wider only by a non-default rule's extra
spacing, and leaf nets have none, so the new nets take the tracks right
beside them. In 1.1 the same share was 4.4 ps (r16), and the clock wires'
own 2.0 ps are gone. What would close the rest, a keep-out of one track
along every held clock wire during the ECO's routing, has not been run.

Targets of 1.2
--------------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - power at most 295.5 mW
     - missed: 301.61 mW (pending in ``signoff/pending``); three moves tried
       (threshold, sizes, buffers), bounded at 0.31, 0.71 and 6.1 mW (r16)
   * - no clock net's wires or vias differ from 1.0
     - met at both levels (``make clock-wires``)
   * - every sink at most 590 ps at SS, port registers 560 to 595 ps
     - met: 587.9 ps; 564.6 to 581.3 ps
   * - stage flip-flops' mean 0 to 2 ps from 1.0
     - missed: +2.5 to +2.6 ps (own check fails); cause above
   * - no start cell moved, clock tree cells unchanged
     - met (``[frozen]``, ``cells_moved`` 0)
   * - setup at least +10 ps at each level and flat
     - met: stage +35.6, top +29.2, flat +30.3 ps
   * - recovery lowers no hold slack at FF
     - met at each level by the flow's guard (stage +10.7, top +10.1 ps);
       flat +5.7 ps against 1.1's +7.4 ps on an unchanged path, whose
       input reference moved (above); flat timing of the read-back step
       alone not run
   * - ``cells_added`` at most 1.5 times the copied cone cells
     - met: 448 of 652, 15 of 21

What was not run
----------------

A clean-checkout ``make signoff`` of this commit in one go was not run; see
r18 for the clean-checkout run of the 1.2 steps. Flat timing of the
read-back step alone and the keep-out around held clock wires were not run.
Release 1.2 is not signed off; release 1.1 (commit 298973e) remains the
signed-off release.
