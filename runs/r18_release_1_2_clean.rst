r18: the 1.2 steps from a clean checkout
========================================

What was run
------------

A clean clone of the project with a fresh build folder. ``make signoff`` at
commit 233351e built both levels of 1.0 to GDS with the stage's views and
printed SIGNOFF PASS for ``mau_stage`` (29 checks); it was stopped in the
top's sign-off of 1.0, so that only one whole sign-off ran on the machine at
a time. The clone was then moved to commit 6738c1a, which changes no flow
script (only analysis targets, a tool-layer variable and the records), and
``make eco-signoff`` and ``make handoff`` ran in the same build folder: the
read-back ECO of 1.2 with the clock routing held and the power recovery of
both levels on the 1.0 databases of that clone, the whole sign-off of
``mau_stage-rel12`` and ``mau_top-rel12``, both scan shift simulations and
every own check on the 1.2 layouts.

Result
------

::

    SIGNOFF PASS mau_stage-rel12: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN mau_top-rel12 (not signed off): 31 passed; open: goals; not applicable: antenna, faults
            fail power_mw: 301.61 (at most 295.5) [open: ...]

Both runs now pass their ``record`` check against ``runs/signoff.csv``. The
final DEFs and netlists of both 1.2 levels equal those of the working build
(r17) byte for byte, and so does every figure of both reports but the
time that the RTL simulation took. Both scan shift simulations
pass. Every own check passes but the insertion check, which fails on the
stages' mean window alone (+2.5 to +2.6 ps, as in r17). ``make eco-signoff``
took 108 minutes, the 1.0 build before it about 35.

``make handoff`` wrote the hand-off set of 1.0 and then stopped on 1.2's:
the hand-off makes the insertion report where it is missing, the report's
check fails on the mean window, and make deletes a target whose recipe
fails. The working build's ``make handoff`` (r17) wrote the 1.2 set, since
the report of its own-check run was in place. The hand-off of 1.2 from a
clean checkout therefore waits on the mean window, or on a hand-off rule
that keeps a failing report.

What was not run
----------------

``make signoff`` from one clean checkout in a single call, with the top's
sign-off of 1.0, its own checks and the release bars, was not run for 1.2;
the 1.0 sign-off of both levels was last reproduced from a clean checkout
in r15.
