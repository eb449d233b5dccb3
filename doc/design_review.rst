Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and again later from the plan alone. Each row
gives the failing case they worked through, its severity, the fix now in the
specification, and the test or run that covers it. Test names are the
testbench runs (``+test=NAME``). Runs are recorded in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An advance flip-flop loaded from the output skid's present state
       cannot see this cycle's ``out_ready``: it either stops every third
       cycle (0.47 G packets/s) or lets a third vector into a two-entry skid.
     - serious
     - ``in_ready`` and advance are loaded from the next state of the skid
       they guard, so ``out_ready`` enters their D input.
     - ``stalls``, ``workload`` (``bench_packet_rate_gpps`` at least 0.70)
   * - R2
     - A stage that freezes while the crossbar drives the SRAM lets the SRAM
       take the next vector's row while the compare still holds the waiting
       vector's key.
     - serious
     - The crossbar drives the SRAM pins, shadow registers hold the last
       operation, and a held stage repeats its last read.
     - ``freeze``; the 9-cycle assertion in the stage
   * - R3
     - Two passes sharing a bank alias each other's rows, so a pass-1 key
       hits a pass-0 entry.
     - serious
     - Each map entry gives a table and a row range (all, half, quarter).
     - ``ranges``
   * - R4
     - Settings read at several ranks let vectors around a configuration
       vector see half of the old and half of the new setting.
     - serious
     - Each setting is stored at the rank that reads it and written there by
       the configuration vector.
     - ``config_order``
   * - R5
     - A synchronous clear leaves ``in_ready`` high in the first reset cycle,
       so a vector is taken and lost; between stages a vector moves while
       both are in reset.
     - serious
     - ``rst_n`` is synchronized, and ``in_ready`` and ``out_valid`` of
       every port are forced low by the reset behind them from its first
       cycle.
     - ``reset``; reset assertions at every stage port
   * - R6
     - A reset just after ``start`` makes monitor control take the monitor
       as idle, so a voltage code is stored as temperature; ``done`` low at
       power-up hangs control.
     - serious
     - Every conversion waits for ``done`` to fall and rise, with timeouts;
       a discarded conversion follows reset and timeouts; readings carry a
       valid bit.
     - ``monitor``
   * - R7
     - Scan flip-flops alone take most of the planned stage area.
     - serious
     - Stage area recomputed with scan flip-flops, hold buffers and growth.
     - first synthesis and placement (``runs/``)
   * - R8
     - One 12 um channel cannot carry the whole 272-bit return bus.
     - serious
     - 136 bits in the north channel and 136 in the south channel.
     - top-level routing (r06): no global-route overflow, no router
       violations, at most 62 of 329 M2 tracks used by the bus at any cut
       of the north channel; channels 11.856 to 12.000 um (r03)
   * - R9
     - The 100 ps skew limit had no budget by contributor.
     - serious
     - Skew budget at SS and FF by contributor, monitor pin advance.
     - flat insertion-delay report by group (``make clock-report``, r12):
       every sink 558.5 to 587.9 ps at SS (skew 29.4 ps) and 327.5 to
       358.9 ps at FF (31.4 ps); stage flip-flops 15.1 and 14.0 ps of
       spread; SRAM pins at most 18.2 ps ahead of their flip-flops; the
       monitor's internal clock 10.3 ps before the flip-flops' mean at SS
   * - R10
     - The top mesh with one source point per bump misses a 2.0% share.
     - serious
     - Sources on the straps under each bump; split 1.0% stage, 2.0% top.
     - sign-off ``ir`` at both levels (r10, r11): stage 0.33% on ``VDD``
       and 0.34% on ``VSS``, top 1.29% and 1.77%, ``VDDA`` 0.19%; sums
       1.62% and 2.11% against 3%
   * - R11
     - A returning vector waits behind vectors bound for the output.
     - minor
     - The egress split sends returning vectors straight to the return bus.
     - ``resubmit``; the return-bound assertion in the top
   * - R12
     - Maps reset to a live value let lookups hit stale entries.
     - minor
     - Every map entry resets to unused.
     - ``config``
   * - R13
     - The planned-cell ceiling allowed three times the estimate.
     - minor
     - ``cells`` is 37,500 per stage and 20,000 at the top.
     - sign-off ``size``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A table write followed by a stall repeats the write with a datum
       taken from another slot, because the shadow registers hold no datum.
     - serious
     - A held stage repeats only reads; after a write the bank's enables
       stay low until the stage advances.
     - ``freeze``; the write-hold assertion in the stage
   * - S2
     - A legal tree can clock the port registers near 500 ps while the chip
       balances the block at 595 ps, so ``in_ready`` is launched early
       against the parser's capture clock.
     - serious
     - The plan sets a window of 560 to 595 ps at SS for the clock arrival
       at every port register, so that budgets counted from the mean
       arrival equal budgets counted from the chip's 595 ps.
     - flat insertion-delay report (r12): port registers at 564.6 to
       581.3 ps at SS. The first tree put them at 533 to 548 ps (r07),
       which the report failed, and the top's tree was rebuilt (r08, r11).
       Flat timing in mode ``chip`` times the vector links against a clock
       at 595 ps (SS), 444 ps (TT) and 358 ps (FF): worst setup +36.9 ps,
       worst hold +14.6 ps (r12).
   * - S3
     - A cleared row holds key 0 and datum 0, so a vector whose key is 0
       hits it.
     - minor
     - A row is empty when its key leads to another row. Software fills
       every row of a range before mapping it.
     - ``config``
   * - S4
     - A one-cycle reset misses the clock-gated valid bits of a frozen
       stage; the old vectors then leave and wrap the loop count.
     - serious
     - Reset is part of the enable of every resettable register, so a reset
       of one cycle empties a frozen stage.
     - ``reset``
   * - S5
     - Stage 4's miss clears stage 1's resubmit request, or a request is
       never cleared and the packet circulates until pass 3.
     - serious
     - Stages OR their requests; pass arbitration clears ``resubmit`` on
       every vector that enters stage 1.
     - ``resubmit``

Read-back change (release 1.1)
------------------------------

Opcode 7 was reviewed before its RTL patch, from the requirements and the
changed specification alone. The ECO's runs are recorded in ``runs/r14``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - An entry command for row 9 is at rank 3 of a stage when its reset
       starts. Whether it writes row 9 decides what a read after the reset
       returns, and the specification did not say.
     - moderate
     - The specification states that an entry writes its row only if it
       enters rank 4 before its stage is in reset, and that a lost command
       returns no reply, so software reads back every row whose command did
       not return. The bank enables are gated by the stage's reset, which
       gives exactly this rule.
     - ``readback`` reads rows written before resets of 1 and 5 edges, and
       reads while a reset lands on held stages. A write that a reset cuts
       off is not checked against the rule, because the model is not cycle
       accurate.
   * - C2
     - The reply of a read was not defined where the command arrives with
       ``error``, ``done``, ``drop`` or ``bypass`` set, nor for bits 31:0
       and 127:96.
     - moderate
     - The specification gives the reply as a table, and states that
       stages never clear flags, never set ``drop`` or ``hit`` on a
       configuration vector, ignore a vector that arrives with ``error``,
       and carry out a command with ``bypass`` set.
     - ``readback`` (reads with other flags set, malformed reads followed by
       a proper read of the same row)
   * - C3
     - The mux of the word adds about 33 um2 to a stage whose rows were at
       52.8%, so utilization rises above the 53% that sized the outline,
       and the plan gave no figure for the ECO.
     - minor
     - The plan gives the ECO's cells and area. The routed stage is at
       53.4%, inside the 53 +/- 1% that the floorplan check allows.
     - ``report-stage-final`` on the ECO'd stage (r14)
   * - C4
     - The rank table listed no vector at ranks 5 and 6, and the reason
       given for a read held at rank 5 applies only at rank 4.
     - minor
     - The rank table lists the vector at ranks 5 and 6, and the read-back
       text gives rank 5 its own reason.
     - ``readback`` (reads held at rank 4 and at rank 5 in every stage)

Gated SRAM clocks (release 2.0)
-------------------------------

These rows cover the SRAM clock gates of release 2.0. They were written
before the first layout run of 2.0, and the runs that now cover them are
named (r21).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The register gates' ``ICGx1_ASAP7_75t_R`` cannot drive an SRAM
       clock pin: into 25 fF and 2 fF of wire its rising slew is 237 ps at
       TT and 385 ps at SS, against the 60 ps limit on clock pins.
     - serious
     - Each SRAM clock pin has a gate of its own, ``ICGx8DC_ASAP7_75t_R``
       (53 ps at SS, 33 ps at TT), in the wrapper ``mau_sram_clock_gate``.
     - sign-off's ``clocks`` check at both levels (passes, r21); the
       insertion-delay report at SS, TT and FF (``make clock-report``:
       gate delay at most 60.6 ps at SS with the wire to the SRAM pin, every
       SRAM pin within its window, r21)
   * - G2
     - A tree that levels the gate's clock pin with the flip-flops leaves
       the SRAM pin one gate delay late, 44 ps at SS and 22 ps at FF, out of
       the SRAM window and short of hold at the SRAM inputs.
     - serious
     - Both tree scripts find each SRAM pin behind its gate, clock the
       gate's pin ahead of the flip-flops by the gate's delay at SS, and
       leave the SRAM gates out of the levelling of the register gates.
     - the insertion-delay report listing every SRAM pin and its gate
       (gates advanced 40.4 to 66.8 ps at SS, SRAM lead at most 15.5 ps at
       FF); hold at FF in both sign-off runs and in flat timing (+12.1,
       +12.9 and +11.2 ps); the floorplan check's utilization (53.7%, with
       the kit's delay cells freed for the stage's hold repair); all r21
   * - G3
     - Gating a queue SRAM's read clock is safe only if the design does not
       take read data as used in the cycle after its read. The prefetch
       register loads the read word many cycles later and relies on the
       unclocked SRAM keeping it. Counting the monitor's 0.4 mW among the
       SRAMs' power also overstates what the gates can reach, since the
       SRAMs' own Liberty power is 126.05 mW without it.
     - minor
     - The implementation plan (Gated SRAM clocks) states that only the
       banks use their read data in the next cycle, that the queue relies
       on the SRAM holding its read word, and gives the SRAMs' power
       without the monitor.
     - ``resubmit``, ``queue_limit`` and ``workload`` on the RTL with the
       gates (``make bounds``: all twelve runs pass, up to 5 entries in
       the queue and 7 with its read registers); on the netlists, sign-off's
       ``gatesim`` at both levels (passes, r21)

Hold repair and spare cells (release 2.1)
-----------------------------------------

These rows cover the plan's section on release 2.1 (implementation plan,
Hold repair and spare cells). They were written before the first layout run
of 2.1, and the runs that now cover them are named (r23).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A boundary term D taken from the difference of the levels' mean
       arrivals (at most 5.9 ps at SS) leaves uncovered the part of each
       stage's clock path that its neighbour does not share, which flat
       hold times late on one side and early on the other. Two stages
       exactly on such a budget give -4.3 ps in flat timing from stage 3
       into stage 2, and the top's lateness changes sign between SS and FF.
     - serious
     - D is measured for every boundary, direction, corner and mode from
       flat hold timing, with each entry late or early under the 5%
       derates and the common-path credit at the last shared pin, and the
       split covers the largest D with margin.
     - ``make boundary-hold`` on the 2.0 runs (D from -8.5 to +12.9 ps,
       stage 3 into stage 2 at SS) and on the 2.1 runs (r23); flat hold in
       both modes at SS, TT and FF (``make flat-timing``, r23); delay cells
       on the top's link nets (``make analysis-delay-cells``, r23)
   * - S2
     - Spare flip-flops on the free clock cannot hold state in a rank that
       freezes on a stall, since 6,033 of the stage's 6,050 registers are
       behind a register clock gate. Holding through logic costs cells, and
       moving a clock pin onto a gated leaf is a new clock wire.
     - serious
     - Each group has a register clock gate of its own (test enable
       ``scan_en``, enable tied high) that clocks its spare flip-flops and is
       levelled like the register gates, on estimated wires at the tree
       step and again on extracted wires at the top's routed ECO. An ECO
       moves the enable in metal.
     - the insertion-delay report with the spare flip-flops
       (``make clock-report``, r25: every sink 558.3 to 588.1 ps at SS; in
       r23 the latest spare flip-flops reached 602.5 ps); both scan shift
       simulations (r25, pass)
   * - S3
     - Any H greater than D makes the stage's least input delay positive,
       but the stage's sign-off port entries gave the inputs a first value
       of 0.0 in both modes, and sign-off holds the constraints' minimum to
       it.
     - serious
     - The stage's port entries carry the new least input delay, 14 ps,
       with its reason.
     - the stage's whole sign-off, ``sdc`` check in ``func`` and ``shift``
       (r23)
   * - S4
     - Stitching by leaf can split a synchronizer or end a chain on its
       first stage. In 2.0 the done synchronizer's two stages hang on two
       leaves, and the leaf of its first stage also holds both reset
       synchronizer stages near the scan outputs.
     - serious
     - Each synchronizer's two flip-flops are one unit in the ordering,
       first stage then second, and a chain never ends on one.
     - the floorplan check's scan rules and the top's ``crossings`` check
       (r23); the top's scan shift simulation (r23)
   * - S5
     - With groups kept out of the channels, 3,259 of the top's 20,836
       cells of 2.0 lie more than 20 um from any place where a group may
       stand, among them the stage resets and the loop-count guard.
     - serious
     - Reach applies to flip-flops and logic gates, buffers aside, and
       the groups follow the placed logic at the top, in the channels and
       the monitor gap as well as in the regions. The top's ECO moves a gate
       that a later repair put beyond 20 um back towards its nearest group.
     - the floorplan check's reach of the spares at both levels (r23; every
       flip-flop and logic gate judged in r24; in r25 it failed on a repair
       gate at 20.76 um in an intermediate top, before the ECO moved it to
       18.05 um, and the final top passes at 17.63 um)
   * - S6
     - Spare flip-flops lengthen every chain and clock order reorders every
       flip-flop, so the chip's scan description and patterns of 2.0 fail
       on 2.1, and a chain can change its parity. The integration notes of
       2.0 also gave the top's chains as 707 to 709 flip-flops, where the
       build had 710 in chain 2.
     - serious
     - The chip takes the netlist and a scan description with the views,
       the integration notes give the chains of 2.1, and each chain keeps
       the parity of its length in 2.0.
     - both scan shift simulations and ``scan_chains.txt`` of the hand-off
       (r23); the floorplan check's parity rule
   * - S7
     - Leaf order can differ between corners by more than the hold
       uncertainty (two seed registers of 2.0 are 0.6 ps apart at SS and
       11.0 ps the other way at FF).
     - minor
     - Leaves are ordered by their FF arrivals, and the steps onto a later
       leaf at SS are reported too.
     - the tree step's log and the scan-input delay cells by clock leaf
       (``make analysis-delay-cells``, r23)
   * - S8
     - The placed check held the stage to 48.5% of its rows, and the
       spares add 1 to 1.5 points.
     - minor
     - The placed aim moves by the spares' share to 49.9%, with its reason,
       and CI's placed check reads the stitch step, where the spares stand.
     - CI's placed check (``make ci-stage``)
   * - S9
     - The top's scan stitch removed every buffer without a load, which
       would take the spare buffers, and "spare" already names RTL
       registers and gates.
     - minor
     - The stitch leaves the spares alone, and their prefix
       ``eco_spare_`` matches no RTL name.
     - the floorplan check's spare count and prefix rule (r23)
   * - S10
     - Stitching after the tree step's own hold repair would leave that
       repair's delay cells on the old links (1,791 in 2.0's tree step).
     - minor
     - The tree step stitches between building the tree and its repair.
     - delay cells by class after the tree and in the final layout
       (``make analysis-delay-cells``, r23)
