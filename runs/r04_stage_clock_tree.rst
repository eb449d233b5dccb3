r04: stage clock tree
=====================

The stage's tree was built on the placed stage, with its scan chains
stitched (r05), from low-threshold buffers (``BUFx4`` to ``BUFx12f``), with
the eight banks left on the clock net as sinks and a skew limit of 20 ps.
The stage's share of the block's insertion delay is 275 to 300 ps from its
clock pin to every flip-flop at SS (implementation plan, section Clocking).

First run
---------

The tree was built on clock wires priced as M5 (``set_wire_rc -clock``), and
every estimate after it used the platform's wire values. The tree looked
right until it was extracted::

    cts            clock ss flops  6050 sinks  min  269.1  mean  275.9  max  283.2 ps
    global route   clock ss flops  6050 sinks  min  272.6  mean  281.8  max  292.5 ps
    routed         clock ss flops  6050 sinks  min  241.4  mean  251.0  max  260.4 ps

The estimates read the tree 25 to 30 ps slower than the extraction of the
routed wires, so a tree tuned on them misses the window by 30 ps. Trees of
regular-threshold buffers (345 to 364 ps) and of super-low-threshold buffers
(218 to 232 ps) were no nearer, and a skew limit of 10 ps made the tree
deeper without a smaller spread after global routing (21 ps).

Fix
---

The layout tool now reads the kit's extraction rules, so that its estimates
follow its extraction (``tools/layout_estimates.tcl``). On those estimates
the same tree read 255 ps at the clock tree step and at global route alike.
The step then adds a delay line at the root: each cell of the line, and
then the tree's root buffer, takes the size and threshold that bring the
flip-flops' mean nearest the aim. The line is kept from repair.

Sign-off's extraction read the routed tree's mean 8 ps below the layout
tool's (280.2 against 287.9 ps in the first sign-off of the routed stage),
so the line aims at 296 ps by the layout tool's estimate::

    cts: delay line of 1 cells, last BUFx4_ASAP7_75t_R, flip-flops' mean 287.8 ps
    cts: root BUFx16f_ASAP7_75t_R, flip-flops' mean 296.4 ps

.. list-table:: Clock arrival at the flip-flops, SS, by the layout tool
   :header-rows: 1

   * - Step
     - First run
     - With rules and delay line
   * - clock tree
     - 269.1 to 283.2 ps
     - 292.0 to 302.9 ps
   * - global route
     - 272.6 to 292.5 ps
     - 291.9 to 305.1 ps
   * - routed, extracted
     - 241.4 to 260.4 ps
     - 289.7 to 304.2 ps
   * - spread, routed
     - 19.0 ps
     - 14.4 ps

The banks' clock pins were not taken off the net. The tree builder
balanced them with the flip-flops (they arrive 1.7 ps before to 5.9 ps
after the flip-flops' mean, routed), because their Liberty gives no
internal clock delay. The port registers (833 flip-flops that an input other
than ``clk`` and ``scan_en`` reaches, or that reach an output) arrive within
2.5 ps before and 5.2 ps after the mean.

Repair after the tree re-read the constraints with the tree built, so the
port budgets count from its mean arrival, and repaired setup (10 ps kept
in hand) and hold (10 ps) with the SS and FF libraries loaded together. It
added 2,882 hold buffers, most of them on scan paths and on the ports'
hold budgets of 0 ps.

Not checked here: the arrival figures of this record are the layout tool's.
Sign-off's figures of the final stage are in r06.
