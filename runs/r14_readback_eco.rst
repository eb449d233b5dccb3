r14: read-back ECO on the routed layouts of 1.0
==============================================

What was run
------------

The read-back change (opcode 7) as a functional ECO on the routed
databases of release 1.0 (``build/mau_stage/10_eco.odb``,
``build/mau_top/10_eco.odb``), by ``make eco-stage eco-top``: synthesis of
the patched RTL with the release's script, the search for changed cones
(``flow/eco/cones.py``), the patch (``11_patch``), the detailed route of the
patched nets (``12_route``) and repair in rounds with fill (``13_eco``). Then
the whole sign-off of ``mau_stage-eco`` and ``mau_top-eco`` with
``--record``, both scan shift simulations of the ECO'd netlists and every
own check on the ECO'd layouts (``make eco-scan-sim eco-own-checks``).

Cones
-----

The search simulates the released layout's netlist and the patched
synthesis from the same random values at the registers, ports and macro
outputs, and compares every endpoint: 16 rounds of 16,384 patterns. It
copies the cones of the endpoints that differ and reuses every layout net
whose values equal a patched net's in all rounds, the nearest one in the
endpoint's old cone first.

.. list-table::
   :header-rows: 1

   * - Level
     - Changed endpoints
     - Cells copied
     - Dead cells removed
   * - stage
     - 89 (64 bits of rank 5's vector, 8 rank-3 selects, 8 shadow read bits,
       8 SRAM write enables, ``done``)
     - 435
     - 22
   * - top
     - 2 (``error`` in both entries of the arbiter's skid)
     - 14
     - 10

The first search compared one round of 16,384 patterns. It found the
stage's 89 endpoints but none at the top, where the change shows only for
opcode 7 with magic 0xC5 and a configuration flag (1 pattern in 8,192): the
patched endpoint then matched its old net in every pattern and was reused.
Each net is now signed by 16 rounds, which found both top endpoints (the
first in round 12). Sign-off's equivalence check of each ECO'd netlist
against the patched synthesis passes, so no endpoint was missed.

Failures on the way
-------------------

- The stage's first route missed setup by 260 ps at SS, on all 64 bits of
  rank 5: the cone's bank select fanned out to 64 muxes unbuffered, as
  synthesis leaves it, and the read command's decode reused a net behind a
  chain of four repair buffers. Reused nets now prefer the fewest cells
  behind them, and the route then missed by 127.8 ps::

      eco_41/Y (INVx4_ASAP7_75t_R)   fanout 127   64.7 fF   slew 263.6 ps
      slack (VIOLATED)   -127.8   u_way_compare.u_rank.data_out[270]$_DFF_P_/D

- The first repair met setup on its estimate (+5.2 ps) and missed by 25.4 ps
  after routing, padded 1,970 ends that met hold with 737 buffers, and
  moved one start cell (``_20192_``, INVx1 to INVx2, one row up). Repair now
  runs in rounds that each route and extract, aims at 40 ps of setup, mends
  hold only at ends that miss, and gives every start cell that moved, or
  whose new size does not fit where it stands, its old master and place
  back, then leaves it alone. Two rounds met setup (+46.2 ps), with no start
  cell moved and 13 resized in place.
- Sign-off could not read the released ``.odb`` as the ``[frozen]`` start
  (the layout tool writes a newer schema), so the start is the released
  DEF. An ``except`` entry for the fillers matched nothing, since the check
  passes over fillers, and was dropped.
- The top's first patch wrote its database into the release's folder,
  because the layout folder of the top's settings has no trailing slash
  and missed the substitution. The file was deleted and the substitution
  names the variable.
- The latency check failed on a file name with the cases folder's slashes
  in it; the run name now takes them out.

Result
------

::

    SIGNOFF PASS mau_stage-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mau_top-eco: 31 passed; not applicable: antenna, faults, record
    frozen (stage): ports, pins, pin_order, outline, placement, clock_tree 0 changes; 22 removed cells listed
    frozen (top): 0 changes; 10 removed cells listed
    goals (stage): cells_added 445 (at most 652), cells_moved 0 (at most 0)
    goals (top): cells_added 14 (at most 21), cells_moved 0 (at most 0)

Both scan shift simulations pass (3 and 16 chains) and all ten own checks
pass on the ECO'd layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - stage 1.0 (r10)
     - stage 1.1
     - top 1.0 (r11)
     - top 1.1
   * - cells added, removed, resized
     - \-
     - 445, 22, 13
     - \-
     - 14, 10, 0
   * - placed cells (no fill)
     - 26,699
     - 27,122
     - 18,833
     - 18,837
   * - cell area
     - 4,166.4 um2
     - 4,215.8 um2
     - 2,388.1 um2
     - 2,388.3 um2
   * - utilization of the stage's rows
     - 52.8%
     - 53.4%
     - \-
     - \-
   * - setup WNS, TNS (func, SS)
     - +50.8 ps, 0
     - +47.5 ps, 0
     - +17.4 ps, 0
     - +17.5 ps, 0
   * - hold WNS (FF)
     - +13.1 ps
     - +11.4 ps
     - +10.1 ps
     - +10.1 ps
   * - flat ``func``: setup SS, hold FF
     - \-
     - \-
     - +22.5 ps, +3.8 ps
     - +15.6 ps, +7.4 ps
   * - clock arrival, mean of the stage's flip-flops (flat, SS)
     - 566.6 to 569.6 ps
     - 573.7 to 576.7 ps
     - \-
     - \-
   * - every sink (flat, SS), skew
     - \-
     - \-
     - 558.5 to 587.9 ps, 29.4 ps
     - 558.5 to 588.5 ps, 30.0 ps
   * - static drop ``VDD``, ``VSS``
     - 0.33%, 0.34%
     - 0.33%, 0.34%
     - 1.29%, 1.77%
     - 1.30%, 1.79%
   * - power (TT, workload)
     - 63.4 mW
     - 64.0 mW
     - 299.2 mW
     - 301.5 mW
   * - wire length
     - 251,552 um
     - 285,859 um
     - 264,986 um
     - 265,047 um
   * - DRC, router violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - ECO run time (patch, route, repair)
     - \-
     - 1.3 s, 29 s, 71 s
     - \-
     - 1.6 s, 2.8 s, 4.4 s

The mux gathers each bit from eight SRAMs in two columns, so the stage's
wire grows by 34 mm (14%). The router also took up 11 of the stage's 579
clock nets again while it routed the patch (it rips up neighbours), and the
stage's flip-flops are clocked 7 ps later at SS than in 1.0, with the SRAM
clock pins up to 11 ps later. The clock tree's cells, places and sinks are
unchanged. The cause was not traced further: the clock wires are 24 um
longer in all, and the new nets beside them add capacitance. Every clock
limit still passes, but the latest sink now stands 1.5 ps inside the tree's
aim of 590 ps (2.1 ps in 1.0), and flat setup at the top's ``out_ready``
input lost the same 7 ps, since its budget counts from the mean arrival.
The flat hold at the parser link gained it.

Figures of paths through the SRAM pins are estimates (typical-only views).
