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

The packet rate of the workload run is 0.7072 G packets/s at 943 ps.

The one branch that no run takes is the ``else`` side of a condition in the
bookkeeping behind the return-bound assertion (``mau_top.sv``, the case in
which the arbiter's skid is pushed and popped at once). It would need a push
into a full skid, and the skid's ready flip-flop is low whenever the skid
holds two vectors, so the branch cannot be reached. It is listed here and
not excluded.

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
