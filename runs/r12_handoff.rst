r12: hand-off checks and views on the resized layouts
=====================================================

What was run
------------

On the stage of r10 and the top of r11, with both whole sign-off runs
passing: ``make own-checks`` (flat timing, insertion delay, monitor
interface, IR split, bounds, four-state reset, top layout, timing views,
monitor views, port budgets), both scan shift simulations, and ``make
handoff``. Own checks took 26 minutes on three cores.

The timing view check failed its first run. The top's view asks for 5.09 ps
more hold at ``out_ready`` than the routed netlist at SS (3.09 ps at TT),
against a tolerance of 3 ps either way. The layout tool that writes the
view times one cell of that path (``AO32x1``) 5.7 ps faster than the
sign-off timer, at every slew. The view is pessimistic there, which costs the
chip margin but hides no miss, so the check now allows 3 ps of optimism and
10 ps of pessimism. It was seen to fail on a stage view with one hold arc
lowered by 5 ps (``input hold at in_valid is 4.62 ps optimistic in the
view, over 3 ps``) and on one with a setup arc raised by 20 ps (``20.01 ps
pessimistic in the view, over 10 ps``).

The final netlists held 81,122 decap cells, which have no timing view, and
now leave them out, as they leave out fill and taps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Check
     - r09 (r07 and r08)
     - r12 (r10 and r11)
   * - flat ``func`` setup (SS), hold (FF)
     - +76.5, +8.8 ps
     - +22.5, +3.8 ps
   * - flat ``shift`` setup (SS), hold (FF)
     - +723.7, +8.8 ps
     - +582.0, +3.8 ps
   * - vector links against the chip's clock, setup (SS), hold (FF)
     - +91.8, +22.0 ps
     - +36.9, +14.6 ps
   * - every sink at SS, skew
     - 557.0 to 592.3, 35.3 ps
     - 558.5 to 587.9, 29.4 ps
   * - port registers at SS
     - 575.0 to 591.4 ps
     - 564.6 to 581.3 ps
   * - largest SRAM lead (FF)
     - 17.8 ps
     - 18.2 ps
   * - monitor interface, worst slack
     - +130.5 ps
     - +136.4 ps
   * - ``VDD``, ``VSS`` drop, stage plus top
     - 1.775%, 2.485%
     - 1.624%, 2.114%
   * - stage utilization, channels
     - 55.6%, 11.856 to 12.000 um
     - 52.8%, 11.856 to 12.000 um
   * - SLVT, top and block
     - 6.4%, 2.2%
     - 8.3%, 1.7%
   * - bounds: stage, return, loop, queue
     - 9, 6 cycles (loop and queue not read)
     - 9, 6 cycles, 42 vectors, 5 entries
   * - timing views, largest optimism and pessimism
     - not run
     - 0.13 ps, 5.09 ps
   * - monitor views against the data sheet
     - not run
     - 9 of 9 figures
   * - port budgets, least slack
     - not run
     - +3.8 ps (top ``in_*`` hold, FF)
   * - scan chains
     - 16 intact
     - 16 intact (top chains 707 to 709)

The flat hold of +3.8 ps at FF is an input of the parser link
(``in_flags[3]`` into the input skid). Flat, the mean arrival from which the
port budgets count includes the stages' flip-flops, so flat and the top's own
sign-off (+10.1 ps) differ. Against the chip's clock at 358 ps, the same
inputs meet hold by +46.2 ps.

Not checked: the hand-off SPEF is sign-off's single set of extraction rules
at every corner, so the three corners' files are equal.

The slacks of paths through the bank and queue SRAMs, and the insertion
figures at their clock pins, rest on the SRAMs' typical-only views with 10%
derates, so they are estimates.
