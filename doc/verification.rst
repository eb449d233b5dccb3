Verification
============

The block is verified at the top level by one self-checking testbench
(``tb/mau_tb.sv``) against the reference model (``model/mau_model.py``),
whose expected outputs are generated into ``tests/cases/``. The stage is
tested where it stands, as ``u_stage1`` to ``u_stage4`` of the top. Sign-off
runs the bench on the RTL, on the synthesized netlist and on the final
netlist, measures line and branch coverage, and plants mutants in the RTL.
The figures below come from the whole sign-off runs of both levels on the
commit named in the README.

Testbench runs
--------------

Each run is selected with ``+test=NAME`` and a seed. You can run all twelve
with ``signoff run signoff/mau_top.toml --only bench``.

.. list-table::
   :header-rows: 1

   * - Run
     - What it drives
   * - ``workload``
     - one vector per cycle with 1.5 passes per packet; prints
       ``FIGURE packet_rate_gpps``
   * - ``stalls`` (seed 1, and seed 11 in the stage's runs)
     - random ``in_valid`` and ``out_ready`` patterns
   * - ``freeze``
     - lookups and table writes while the output is held, so stages hold
       after a read and after a write
   * - ``ranges``
     - row ranges of the pass maps, two passes sharing a bank
   * - ``config_order``
     - lookups on both sides of a configuration vector that changes a setting
   * - ``reset``
     - ``rst_n`` in mid-traffic, one-cycle resets with every stage held, and
       a transfer in the first cycle after reset at every port
   * - ``monitor``
     - the monitor handshake, a reset during a conversion, both timeouts
   * - ``resubmit``
     - resubmits up to the pass limit, the fourth-pass request, requests
       from one stage in a pass where the others miss
   * - ``config``
     - every configuration operation, malformed configuration vectors, empty
       rows
   * - ``random``
     - a random mix of all of the above
   * - ``settings``
     - key offsets, seeds and actions across their ranges
   * - ``queue_limit``
     - every vector makes four passes and ``in_valid`` stays high, while
       ``out_ready`` is held low for 14 of every 21 cycles, then 40 of 43,
       then 4 of 5, so that stage 4 and then stage 1 hold while returning
       vectors are in flight

Assertions in the RTL check the 9-cycle stage bound, the 8-cycle return
bound, the queue's pointers and the loop count. They are held off until the
power-up reset has reached every unit, because the registers start at random
values in the netlist runs.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - ``mau_stage``
     - ``mau_top``
   * - bench on the RTL
     - 12 of 12 runs pass (through the top)
     - 12 of 12 runs pass
   * - bench on the synthesized and final netlists
     - 24 of 24 pass, each from three random starts and all ones
     - 24 of 24 pass, each from three random starts and all ones
   * - line coverage
     - 100% (141 of 141)
     - 100% (327 of 327)
   * - branch coverage
     - 100% (50 of 50)
     - 99.2% (120 of 121)
   * - mutants caught
     - 30 of 30, control 20 of 20
     - 29 of 30, control 19 of 20
   * - scan shift through every chain
     - 3 chains of 2,016 and 2,017 flip-flops pass
     - 16 chains pass (4 of 707 to 710 flip-flops, 12 in the stages)

The workload run, in which half of the packets take a second pass, reads
0.7072 G packets/s at 943 ps over its measured window. Stage 1 takes at most
one vector a cycle, 1.0604 G vectors/s, so that window carried at most 1.4995
passes a packet. At exactly 1.5 passes a packet the block carries
1.0604 / 1.5 = 0.7070 G packets/s.

The one branch that no run takes is the ``else`` side of a condition in the
bookkeeping behind the return-bound assertion (``mau_top.sv``, the case in
which the arbiter's skid is pushed and popped at once). It would need a push
into a full skid, and the skid's ready flip-flop is low whenever the skid
holds two vectors, so the branch cannot be reached. It is listed here and
not excluded.

Release 1.1
-----------

Release 1.1 adds read-back (opcode 7). It changed the reference model, the
``config`` case and the testbench, and added the ``readback`` case. In 1.1
these changes stood as patches in ``eco/``, checked to leave every other
case unchanged; from 2.0 they are part of the sources. The ``config`` case now sends opcodes 8 to 15 as malformed
commands, where 1.0 sent 7 to 15.

Sign-off's bench takes at most twelve runs and 1.0 already has twelve, so
``readback`` is played in the ``config`` run's simulation after the
``config`` case (``+then=readback``). It starts with a reset of its own,
since the settings are those that ``config`` left, and reads only rows that
it wrote. The run passes only if both cases pass, and a failure names its
case. The ``readback`` case holds 5,212 vectors:

- writes and reads of rows 0, 255 and each one-hot row of every bank of
  every stage, with all-ones and all-zero words (320 of each);
- reads right ahead of, right behind and beside entry writes to the same
  row in back-to-back slots, with ``out_ready`` high and random (120);
- a block of reads, entries and lookups played 84 times with the output
  held at every point of it, so that every stage holds with a read at rank
  4 and at rank 5;
- reads after resets of 1 and 5 edges of rows written before them, and reads
  while a reset lands on held stages;
- malformed reads (wrong magic, opcodes 8 to 15), each followed by a proper
  read of the same row, and reads with other flags set;
- lookups mixed with reads on ranges that are written in full before they
  are mapped.

The case was seen to fail on the unpatched RTL (``flags seen 0009 expected
0021``) and on copies of the RTL patch with the word's halves swapped, the
hold replay removed, the wrong bank read, the SRAM enable or ``done``
missing, and every opcode accepted.

.. list-table:: Function checks of release 1.1 (patched RTL, ECO'd netlists)
   :header-rows: 1

   * - Check
     - ``mau_stage``
     - ``mau_top``
   * - bench on the RTL
     - 12 of 12 runs pass (through the top)
     - 12 of 12 runs pass
   * - bench on the synthesized and final netlists
     - 24 of 24 pass
     - 24 of 24 pass
   * - line coverage
     - 100% (148 of 148)
     - 100% (334 of 334)
   * - branch coverage
     - 100% (52 of 52)
     - 99.2% (122 of 123)
   * - mutants caught
     - 30 of 30, control 20 of 20
     - 29 of 30, control 19 of 20
   * - scan shift through every chain
     - 3 chains pass
     - 16 chains pass

The figures come from the whole sign-off runs of ``mau_stage-eco`` and
``mau_top-eco`` recorded in ``runs/r14``.

Release 2.0
-----------

Release 2.0 has the RTL, model, cases and testbench of 1.1, and every SRAM
clock pin behind its own gate. The whole sign-off runs of ``mau_stage`` and
``mau_top`` (``runs/r21``) give: the bench passes 12 of 12 runs on the RTL
and 24 of 24 on the synthesized and final netlists at each level, coverage
is 100% / 100% in the stage and 100% / 99.2% at the top, mutants 30 of 30
and 29 of 30, control mutants 19 of 20 at both levels, and the scan shift
simulations pass on the 3 chains of the stage and the 16 of the block.

The stage's surviving control mutant is new in 2.0. It holds the shadow
read flag of bank 6 (``u_shadow.data_in[8]``) at 1, so that while the stage
holds, bank 6 repeats a read even when the held vector did not read it. No
output can show it, because the held vector uses no data of a bank that it
did not read, and the bank's next use reads it again. In 1.1 sign-off set
such a mutant aside as a read that no output uses; in 2.0 the bank's enable
also drives the bank's clock gate, which that rule does not cover. The
mutant changes power alone, like a gate held open.

Loop and queue occupancy
------------------------

The ``queue_limit`` run drives the worst case that the ports allow for the
resubmit loop. Its hold pattern is the worst of those tried: regular holds
of 1 to 40 cycles with releases of 1 to 40 cycles, and random sequences of
holds and releases searched for the largest figures. None of them went
beyond the figures below, which match those that the interface
specification derives (Passes and the resubmit loop). That derivation is a
count of places, not a proof. The latency bounds check
(Hand-off checks) reads the loop count and the queue occupancy from probes
in the RTL in every run, and fails a run in which a new vector is taken
while 64 or more are inside the loop.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``queue_limit``
     - limit
   * - vectors inside the block, seen at the ports
     - 47
     - 74 (the testbench's own check)
   * - loop count
     - 42
     - 64
   * - queue entries (with the read and prefetch registers)
     - 5 (7)
     - 64

The ``stalls``, ``ranges``, ``reset`` and ``resubmit`` runs reach the same
loop count, and ``resubmit`` reaches the same queue occupancy. Because the loop never
holds more than 42 vectors, the admission limit and the queue's
``no_overflow`` assertion cannot be exercised at 64 from the ports, and no
run does so. The probe's admission check was seen to fail with its limit set
to 40 and to 41, below the figure reached.

Mutants that survive
--------------------

Two mutants of the top survive. Both change only the write enables of the
two queue SRAMs that hold the south half of a returning vector, and both
were judged unobservable by reasoning, not by a proof.

- The reset of ``u_return_south.out_valid`` removed. The register then
  follows its input from the first reset cycle on, and can write the south
  SRAMs once more during reset. That write goes to the address that the
  reset holds the write pointer at, which is empty, and the next returning
  vector writes both halves there before any read.
- ``write_south`` held high. The south SRAMs are then written in every
  cycle, always at the write pointer, which addresses a free entry unless
  the queue holds 64 vectors. The loop holds at most 42 vectors, so the
  queue never reaches 64 entries in operation, and the ``queue_limit`` run,
  with the worst hold pattern found, reaches 5. In shift mode the extra
  writes change SRAM contents that a reset makes unreachable.

Equivalent mutants that sign-off proved equal to the RTL are not counted
(one at the stage, in the way compare's datum load).

SRAM clock gate mutants
-----------------------

From release 2.0 every SRAM clock pin has its own gate
(``mau_sram_clock_gate``, one ``ICGx8DC_ASAP7_75t_R``), enabled by that
SRAM's own enable: a bank's chip enable, and a queue SRAM's write and read
enables for its write and read clocks. Sign-off's mutants are drawn at random
and cannot be aimed at these gates, so ``make gate-mutants``
(``scripts/gate_mutants.py``) plants its own. Each mutant is a copy of the
bank wrapper (``mau_bank_ram.sv``, one module for all 32 banks) or of the
queue wrapper (``mau_queue_ram.sv``, one module for all 5 queue SRAMs) in
``build/checks/gate_mutants/``, and the copy takes the wrapper's place in the
file list of ``design.json``. All twelve bench runs are played on it with the
own checks' four-state simulator command. The unmutated design must pass
every run first. A mutant is killed when a run fails or does not end within
ten times the unmutated run's time (at least 120 s). The check fails when a
mutant that must be killed survives, when a run cannot start or when a log
cannot be read; the report is ``build/reports/gate_mutants.txt``.

.. list-table:: SRAM clock gate mutants (12 runs each)
   :header-rows: 1

   * - Mutant
     - Runs that kill it
     - First failing line in ``workload``
   * - bank gate held shut (enable tied low)
     - 11: all but ``monitor``
     - ``[750] ERROR vector 762 (case 666) differs``
   * - bank gate a cycle late (enable registered once)
     - 11: all but ``monitor``
     - the same
   * - queue write gate held shut, queue write gate a cycle late, queue read
       gate held shut, queue read gate a cycle late
     - 8 each: ``workload``, ``stalls``, ``ranges``, ``reset``,
       ``resubmit``, ``random``, ``settings``, ``queue_limit``
     - ``[788] ERROR unexpected output, ID x: ...``
   * - bank gate, queue write gate, queue read gate held open (enable tied
       high)
     - none, as expected
     - none

The figures come from the check's run on the 2.0 RTL. ``monitor`` passes
even with every SRAM gate shut, and ``freeze``, ``config_order``,
``monitor`` and ``config`` (with ``readback``) pass with any queue gate shut,
so the queue gates rest on the other eight runs. A late gate fails in the
same runs as a shut one, and in all but the queue's ``queue_limit`` run at the
same vector: the SRAM's own enable pins still take the enable undelayed, so
the late clock edge finds them low and the access is lost. For
the queue mutants in ``stalls``, and for the late queue gates in
``queue_limit``, the first failing line is the RTL assertion at
``mau_egress_skid.sv`` line 129.

A gate held open clocks its SRAM in every cycle, as release 1.2 did without
gates. The SRAM's own enables still decide every access, so none of the
twelve runs tells it apart; such a mutant shows only in sign-off's power
figure. The check runs these three mutants and reports them as expected
survivors without failing on them. Given ``--must-kill bank_open`` (in
``GATE_MUTANTS_OPTIONS``) the check fails with ``FAIL bank_open survived
every run``, and on a copy of the design whose gate cell has its enable tied
low the unmutated runs fail 11 of 12 and no mutant is played. With 4 runs at
a time on 4 CPUs the check takes 100 to 120 s (12 unmutated and 108 mutant
runs of 1 to 13 s each).
