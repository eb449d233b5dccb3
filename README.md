# Kanjiroba-MAU

Kanjiroba-MAU is a four-stage match-action cluster for one 400G port of a
switch pipeline, built on ASAP7 at 1.06 GHz (943 ps at SS, 0.63 V, 100 C).
Header vectors of 272 bits arrive from the parser on the west edge, one per
cycle, pass four identical hardened stage partitions with eight 256x64 table
banks each, and leave for the deparser on the east edge. A vector that asks
for another pass returns through a 64-entry resubmit queue, so the four
stages run a sixteen-stage program. Configuration travels in-band, and a
thermal and voltage monitor from the analog team sits between stages 2 and
3. The block is handed to chip integration as a hard macro.

![Routed top level](doc/images/mau_top_routed.png)

## Release 2.0 (in progress)

Release 2.0 is the function of release 1.1 (table read-back, opcode 7)
built again from RTL to GDS, with the clock of every SRAM gated by that
SRAM's own enable, on the outline, pins and floorplan of 1.0. **Release 2.0
is not signed off yet. Release 1.1 (commit 298973e) is the signed-off
release.**

Main's RTL, model, testbench and cases are those of 1.1; the 1.1 and 1.2
ECO flows, their configurations and the views of 1.2 have left main. The
earlier releases are rebuilt from their own commits: 1.0 from c40b495,
1.1 from 298973e and the unreleased 1.2 from 02c76a9. Their figures, and
what each left open, are in the release history of the integration notes
([doc/integration.rst](doc/integration.rst)).

Closed so far in 2.0: main's sources are those of 1.1 (`signoff lock`
passes).

Open in 2.0: the SRAM clock gates in the RTL, the implementation plan's
section on them, the layout of both levels, the sign-off of both
configurations with the power goal, and the hand-off views. The views in
`views/` are still those of 1.0 until the 2.0 layouts replace them, so the
views check of a main build fails until then.

## Using it

You need the sign-off command `signoff` (installed on the machine, with its
checks in `/opt/signoff`), the synthesis, layout, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst), OpenROAD, OpenSTA,
KLayout, Verilator and Python 3.11. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make test` | the continuous-integration checks (below); the test command of this repository |
| `make signoff` | both levels from a clean checkout to GDS, the whole sign-off of each, the scan shift simulations, every own check and the hand-off set; `SIGNOFF_ARGS=--release` adds the release bars |
| `make gds-stage`, `make gds-top` | each level through routing, ECO and GDS |
| `make stage-abstract` | the stage's LEF and timing views for SS, TT and FF |
| `make handoff-views`, `make update-views` | the block's LEF and timing views, and their committed copies in `views/` |
| `make handoff` | every view for the chip in `build/handoff`, after the sign-off runs |
| `make signoff-stage`, `make signoff-top` | the whole sign-off of one level |
| `make own-checks` | flat timing, insertion delay, monitor interface, IR split, bounds, four-state reset, floorplan, timing views, monitor views, port budgets |
| `make scan-sim-stage`, `make scan-sim-top` | a pattern through every scan chain of the final netlists |
| `signoff run signoff/mau_top.toml --only bench` | the testbench's twelve runs on the RTL |

`make test` runs the function sign-off (lock, design, bench, mutants and
coverage) of both levels, the stage's flow through global placement with its
layout and equivalence checks, and the early sign-off of both levels. Build
outputs go to `build/`, which may be a link to a cache folder.

## Documents

- [doc/plan.rst](doc/plan.rst): structure, floorplan, clocking, power and budgets
- [doc/interface.rst](doc/interface.rst): the specification of every port and register
- [doc/design_review.rst](doc/design_review.rst): review findings and what covers each
- [doc/integration.rst](doc/integration.rst): notes for chip integration, views and partition budgets
- [doc/verification.rst](doc/verification.rst): testbench runs, coverage and mutants
- [doc/checks.rst](doc/checks.rst): the hand-off checks beside sign-off, with their figures
- [runs/](runs/README.rst): the runs that decided something
