r22: release 2.0 from a clean checkout
======================================

``make signoff SIGNOFF_ARGS=--release`` ran once in a clean clone of commit
30ba294, with an empty build folder, from 08:25:14 to 09:06:39 UTC
(41 min), and exited 0. It built both levels from synthesis to GDS, ran the
whole sign-off of the stage and then of the top with the release bars, the
scan shift simulations of both final netlists, every own check and the
hand-off set. Later commits change documents alone.

::

    SIGNOFF PASS mau_stage: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mau_top: 31 passed; not applicable: frozen, antenna, faults
    scan_shift: PASS, 3 chains
    scan_shift: PASS, 16 chains
    own checks: all passed
    handoff: 17 views in build/handoff

The sign-off figures equal those of r21: stage setup +26.6 ps at SS, hold
+12.1 ps at FF, 61.905 mW; top setup +18.0 ps, hold +12.9 ps, 274.47 mW
against the goal of at most 290.0 mW. The final DEFs of both levels equal
those of r21 byte for byte, and the hand-off LEF and timing views equal the
committed ones in ``views/``.

Nothing was skipped. The figures through an SRAM pin remain estimates, as
in r21.
