r13: release 1.0 from a clean checkout
======================================

What was run
------------

``make signoff SIGNOFF_ARGS=--release`` in a clean clone of commit c40b495,
with a fresh build folder. It built both levels to GDS and the block's
views, ran the whole sign-off of the stage and of the top with the release
bars, both scan shift simulations, every own check and ``make handoff``.

Result
------

::

    SIGNOFF PASS mau_stage: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mau_top: 31 passed; not applicable: frozen, antenna, faults

Both reports carry the release flag. Every figure of both reports equals
that of the runs r10 and r11 in the working build, apart from the time that
the RTL simulation took, so the layouts rebuild exactly from the committed
files. The top's check of its rebuilt views compared the committed LEF and
timing views with the rebuilt ones and passed.

All ten own checks passed, and their reports (flat timing, insertion
delay, monitor interface, port budgets) are byte for byte those of r12; the
timing view report differs only in the files' dates. ``make handoff`` wrote
17 views. Views, netlists, constraints and reports equal those of the
working build. The SPEF files differ only in their write date, and the GDS
also carries its write date.

The whole target took 77 minutes, with the continuous-integration checks
running beside it for ten of them. The hand-off step made the monitor
report a second time, because its rule named the report folder before the
folder's variable was set; that is mended after the release.
