r21: release 2.0, gated SRAM clocks from RTL to GDS
===================================================

What was run
------------

Main took the sources of 1.1, and the RTL gained one gate per SRAM clock
pin (``mau_sram_clock_gate``, an ``ICGx8DC_ASAP7_75t_R``). Both levels were
then built from synthesis to GDS on the floorplan of 1.0 and signed off
whole, in the working build, with the scan shift simulations, ``make
own-checks``, ``make handoff``, ``make analysis-power`` and ``make
analysis-gate-slack`` after the last layout change (commit 33d35d2). Four
faults were found on the way and fixed at their cause (below). Each build
step ran with 8 threads, the checks with 3 sessions at once.

Tree scripts
------------

The stage's tree is built with the eight bank gates taken off ``clk``. Each
gate then stands beside its bank's clock pin, and a leaf buffer beside each
column of four banks drives the column's gates. The leaf climbs the built
tree from its nearest ungated leaf while that brings the banks nearer their
aim, and is then sized among the low-Vt buffers. A first try hung each gate
on the tree by itself: the gates' long wires on upper tree nets spread the
flip-flops over 81 ps at SS, and one bank ended 63 ps early. A regular-Vt
leaf left its column 10 ps earlier than the other at FF, so the leaves keep
the tree's low Vt. The aim is 10 ps behind the flip-flops' mean at SS,
because routing brings the banks about 6 ps earlier and the gates' smaller
share of the delay at FF another 11 ps.

At the top the ten queue gates stand beside their SRAMs, and a branch of
their own (a trunk with double width and spacing from a tap of the delay
line, a feed buffer and a leaf per SRAM) clocks them. A first try took the
SRAM feed from the flip-flops' tree at the level nearest the aim: that
level was next to the root, its load slowed the whole tree by 17 ps, and the
gates, where the placer had left them, spread the SRAM pins over 135 ps.
The register gates' levelling leaves the SRAM gates out, and fails on any
other gate with no flip-flop behind it.

Faults found and fixed
----------------------

- The block's LEF differed from 1.0's in every pin: the pin placer places
  by connectivity. The top now places each pin from the 1.0 LEF
  (``flow/top/pins.tcl``, generated). The pin placer then widened the 0.069 um
  M6 pins to 0.070 um, and ``make lef-pins`` failed on all 222 of them; the
  pins are now drawn in the database. The LEF equals 1.0's (``lef pins:
  PASS``).
- The stage filled 54.7% of its rows (plan: 53 +/- 1%). Its cell area grew
  by the read-back logic (4,321 against 4,166 um2 in 1.0) and its 4,681 hold
  buffers took 376 um2. With the kit's delay cells freed for hold repair
  alone, the same fixes take 53.7% and hold at FF rose from +8.2 to
  +12.1 ps at sign-off.
- The top missed setup by 1.1 ps at SS in sign-off, at the enable of a
  register gate from ``out_ready``, where the flow's own extraction read
  +0.7 ps. The top's ECO now repairs below a margin of 5 ps. After it
  sign-off read +7.0 ps.
- Flat timing then missed hold by 2.9 ps at FF at the ``in_data`` inputs,
  and the top's flip-flops stood at 589 to 610 ps at SS, over the 595 ps cap,
  with a queue SRAM 28.3 ps ahead of them. The top's flip-flops land 31 ps
  after the tree's estimate in sign-off's flat timing: 13 ps arise in the
  tree step's own repair and legalization, 5 ps in routing and 13 ps in
  sign-off's extraction (the tree step's database read again, the flow's
  extraction and the insertion report). The top's flip-flops now aim at
  537 ps and the SRAM branch at 568 ps.

Results
-------

Sign-off, working build of 33d35d2::

    SIGNOFF PASS mau_stage: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mau_top: 31 passed; not applicable: frozen, antenna, faults
    scan_shift: PASS, 16 chains
    own checks: all passed
    lef pins: PASS
    gate_mutants: PASS (6 of 6 must-kill mutants killed, 3 expected to survive)
    handoff: 17 views in build/handoff

Insertion report, SS::

    every sink                27076    557.1    586.9    567.9     29.7
    port registers              816    561.5    575.2    563.6     13.7
    SRAM clock pins              42    558.6    574.7    566.6     16.1
    largest SRAM lead on its flip-flops' mean 7.9 ps (u_stage2/u_bank6.u_ram/clk)
    SRAM gates: 42 of 42 SRAM clock pins gated, advance 40.4 to 66.8 ps, largest gate delay 60.6 ps

.. list-table:: Release 2.0 against 1.0 and 1.1
   :header-rows: 1

   * - Figure
     - 1.0 (r10 to r12)
     - 1.1 (r14, r16)
     - 2.0 (r21)
   * - power at TT on the workload
     - 299.2 mW (stage 63.4)
     - 301.5 mW (stage 64.0)
     - 274.47 mW (stage 61.905)
   * - bank clock pins, 32
     - \-
     - 91.28 mW
     - 84.13 mW, gates open 92% of cycles
   * - queue clock pins, 10
     - \-
     - 28.53 mW
     - 8.75 mW (write 4.38, read 4.38), open 31%
   * - SRAMs' other Liberty power
     - \-
     - 6.24 mW
     - 6.64 mW
   * - SRAM gates, 42
     - \-
     - \-
     - 0.58 mW
   * - other standard cells
     - \-
     - 88.64 mW
     - 87.58 mW
   * - allowances (banks, queue SRAMs, monitor)
     - 86.40 mW
     - 86.40 mW
     - 86.40 mW
   * - cells synthesized, stage / top
     - 19,223 / 7,671
     - 19,864 / 7,667
     - 19,756 / 7,705
   * - stage utilization
     - 52.8%
     - 53.4%
     - 53.7%
   * - setup at SS: stage, top, flat ``func``
     - +50.8, +17.4, +22.5 ps
     - +47.5, +17.5, +15.6 ps
     - +26.6, +18.0, +11.8 ps
   * - hold at FF: stage, top, flat
     - +13.1, +10.1, +3.8 ps
     - +11.4, +10.1, +7.4 ps
     - +12.1, +12.9, +11.2 ps
   * - clock-gating setup at SS: banks, queue writes, queue reads
     - \-
     - \-
     - +87.2, +154.9, +161.5 ps
   * - every sink at SS / TT / FF
     - 558.5-587.9 / 412.5-442.7 / 327.5-358.9 ps
     - 558.5-588.5 ps at SS
     - 557.1-586.9 / 408.1-450.9 / 322.8-373.9 ps
   * - SRAM pins at SS / TT / FF
     - 559.7-577.7 ps at SS
     - \-
     - 558.6-574.7 / 408.1-428.6 / 322.8-345.2 ps
   * - SRAM lead at SS / TT / FF
     - at most 18.2 ps (FF)
     - \-
     - 7.9 / 13.2 / 15.5 ps
   * - skew at SS / TT / FF
     - 29.4 / 30.2 / 31.4 ps
     - 30.0 ps at SS
     - 29.7 / 42.8 / 51.2 ps
   * - monitor from the flip-flops' mean, SS / FF
     - -10.3 / +7.3 ps
     - \-
     - -7.5 / +7.4 ps
   * - IR: ``VDD``, ``VSS``, ``VDDA``
     - 1.62, 2.11, 0.19%
     - 1.64, 2.13, 0.19%
     - 1.62, 2.06, 0.19%
   * - timing views, optimistic / pessimistic
     - 0.13 / 5.09 ps
     - 0.09 / 5.11 ps
     - 0.23 / 1.09 ps
   * - DRC
     - 0 judged
     - 0 judged
     - 0 judged (sampled windows)

All figures through an SRAM pin are estimates, because the SRAMs have
typical views only. Run times on 8 threads: stage to GDS about 4 minutes,
top about 6, the stage's sign-off 6 and the top's 17 (most of it DRC), the
own checks 25.

Clean checkout
--------------

``make signoff SIGNOFF_ARGS=--release`` in a clean clone of 33d35d2 with an
empty build folder ran from 07:43:46 to 08:23:42 UTC (40 min) and exited 0:
both levels to GDS, SIGNOFF PASS ``mau_stage`` and ``mau_top`` with the
release bars and the same figures as above, both scan shift simulations,
every own check and the hand-off set (17 views). Its final DEFs equal the
working build's byte for byte.

Not done or left open
---------------------

- The cause of the 13 ps that the top's tree step adds after its own report
  was not traced; the aim allows for it.
- Flat setup at SS is +11.8 ps (1.0: +22.5 ps), from ``out_ready`` to a
  register gate's enable in the top's output skid.
- The top's tree spends a trunk of about 300 um on the SRAM branch; its
  wire does not scale with the corner, so the queue pins stand a little
  later against the flip-flops at FF than at SS.
- The stage's control mutants are 19 of 20 (1.1: 20 of 20). The survivor
  repeats a read of bank 6 during a hold that no output uses; sign-off set
  such mutants aside in 1.1, but not with the bank's clock gate behind the
  enable (verification notes, Release 2.0).
- The SRAM gate mutants that come a cycle late fail at the same vectors as
  the shut ones, because the SRAM's own enables still take the enable
  undelayed.
