r26: release 2.1 from a clean checkout
======================================

What was run
------------

``make signoff SIGNOFF_ARGS=--release`` in a new clone of commit abd331a,
with its own empty build folder, on this machine. No other sign-off run went
beside it; the own checks of r25's working build ran beside its first
20 minutes. The run started at 23:46:35 and ended at
00:27:32 UTC (40 min 57 s) with exit 0.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - both levels to GDS, stage views, hand-off views
     - built; the final DEFs of both levels equal those of r25
   * - ``mau_stage`` sign-off with the release bars
     - SIGNOFF PASS, 28 checks; setup +43.3 ps, hold +11.8 ps, 62.16 mW
   * - ``mau_top`` sign-off with the release bars
     - SIGNOFF PASS, 30 checks with the power goal; ``rebuilt`` passes, so
       the committed views equal the rebuilt ones; setup +2.7 ps, hold
       +10.0 ps, 275.84 mW
   * - scan shift simulations
     - pass, 3 chains (stage) and 16 chains (block)
   * - ``make own-checks``
     - all passed; the clock and timing-view reports equal those of r25
   * - ``make handoff``
     - 20 views in ``build/handoff``

The clone stands outside the project's folder, where sign-off finds no
locked limits beside it, so its ``lock`` check was not applicable at either
level (28 and 30 checks, against 29 and 31 in the working build). The
clone's working tree was unchanged after the run.
