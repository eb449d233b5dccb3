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
   * - ``stalls`` (seeds 1 and 11)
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
  the queue holds 64 vectors. The queue only grows while stage 1 holds, and
  stage 1 holds only while stage 4 holds, which stops the returns. The
  queue therefore never reaches 64 entries in operation, and no run of the
  bench can fill it. In shift mode the extra writes change SRAM contents
  that a reset makes unreachable.

The queue-full case is not reached by any run, so the ``no_overflow``
assertion of the queue is not exercised at its limit. That stays open.

Equivalent mutants that sign-off proved equal to the RTL are not counted
(one at the stage, in the way compare's datum load).
