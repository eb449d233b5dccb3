r15: release 1.1 from a clean checkout
======================================

What was run
------------

``make signoff SIGNOFF_ARGS=--release`` in a clean clone of commit 298973e,
with a fresh build folder. It built both levels of 1.0 to GDS, ran their
whole sign-off with the release bars, their scan shift simulations and
every own check, then built the read-back ECO of both levels from the 1.0
databases, ran the whole sign-off of ``mau_stage-eco`` and ``mau_top-eco``
with the release bars, the scan shift simulations of the ECO'd netlists,
every own check on the ECO'd layouts, and ``make handoff``.

Result
------

::

    SIGNOFF PASS mau_stage: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mau_top: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS mau_stage-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mau_top-eco: 32 passed; not applicable: antenna, faults

All four reports carry the release flag, and each ECO run now compares its
figures with the rows that r14 recorded. The ECO's cones (89 endpoints and
435 cells in the stage, 2 and 14 at the top) and its final DEFs of both
levels equal those of the working build byte for byte, and every figure of
both ECO reports equals r14's but the time that the RTL simulation took.
Both scan shift simulations and all ten own checks passed at 1.0 and again
on the ECO'd layouts, and ``make handoff`` wrote the sets of 1.0 and 1.1.

The own-check reports of the ECO (flat timing, insertion delay, port
budgets) equal those of r14 byte for byte. The whole target took 138
minutes, with the continuous-integration checks running beside it for 14
of them.
