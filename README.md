# Kanjiroba-MAU

Kanjiroba-MAU is a four-stage match-action cluster for one 400G port of a
switch pipeline, built on ASAP7 at 1.06 GHz (943 ps at SS, 0.63 V, 100 C).
Header vectors of 272 bits arrive from the parser on the west edge, one per
cycle, pass four identical hardened stage partitions with eight 256x64 table
banks each, and leave for the deparser on the east edge. A vector that asks
for another pass returns through a 64-entry resubmit queue, so the four
stages run a sixteen-stage program. Configuration travels in-band, and a
thermal and voltage monitor from the analog team sits between stages 2 and
3.

![Placed top level](doc/images/mau_top_placed.png)

## Status

This is the trial netlist: the whole design at full size, tested, and both
levels placed at 943 ps. It is not signed off. Clock trees, routing, GDS
and the full sign-off runs come next.

The figures below come from runs of the RTL and flow of commit 205ec3e,
recorded in [runs/](runs/README.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| clock at SS | 943 ps | stage +11.0 ps, top +114.4 ps worst setup slack at placement, ideal clocks | r02, r03 |
| throughput | at least 0.70 G packets/s | 0.7072 G packets/s (workload run) | bench |
| stage bound | at most 9 cycles | 8 cycles, 9 from the input skid's second entry (RTL assertion) | bench |
| return bound | at most 8 cycles | 6 cycles with an empty queue (RTL assertion) | bench |
| cells per stage | about 28,000 (planned 37,500) | 19,231 synthesized, `TABLES` = 5 | r01 |
| cells at the top | about 15,000 (planned 20,000) | 7,682 synthesized | r03 |
| block outline | about 2.2 to 1 | 449.6 x 204.1 um, 2.20 to 1 | r03 |
| stage utilization | 53% | 49.2% at placement, before tree and repair | r02 |
| channels | at most 12 um | 11.856 to 12.000 um | r03 |
| monitor keep-out | no cells, no other routing below M5 | 0 cells at placement; routing not run | r03 |
| SLVT share | at most 25% | 1.4% of stage cells | r02 |
| insertion delay, skew | at most 595 ps, 100 ps | not run (no clock tree yet) | |
| static IR drop | 3% core (1.0% stage, 2.0% top), 2% VDDA | not run in sign-off | |
| sign-off | SIGNOFF PASS at both levels | function checks only: lock, design, bench pass at both levels; mutants 28 of 30 at the stage | CI |

## Closed and open

Closed: the specification, reference model and testbench; the RTL of both
levels at full size; the monitor's views; constraints by mode for both
levels; synthesis, floorplan, scan swap, power grid and placement of both
levels at 943 ps; the layout, equivalence and early sign-off checks in CI.

Open: scan stitching, clock trees, routing, GDS, the stage's timing views
from a routed layout, the whole sign-off runs, flat timing, the
insertion-delay and monitor-interface reports, coverage and RTL freeze. The
misses that sign-off shows stand in [signoff/pending](signoff/pending).

## Using it

You need the sign-off command `signoff` (installed on the machine, with its
checks in `/opt/signoff`), the synthesis, layout, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst), OpenROAD, Verilator and
Python 3.11. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make test` | the continuous-integration checks (below); the test command of this repository |
| `make place-stage`, `make place-top` | synthesis, floorplan, scan swap, grid and placement of each level |
| `make stage-abstract` | the stage's LEF and timing views for SS, TT and FF |
| `make report-stage`, `make report-top` | layout figures and the floorplan checks |
| `make equiv-stage-placed`, `make equiv-top-placed` | equivalence of the placed netlists with the RTL |
| `signoff run signoff/mau_top.toml --only bench` | the testbench's twelve runs on the RTL |

`make test` runs the function sign-off (lock, design, bench and mutants) of
both levels, the stage's flow through global placement with its layout
check and equivalence check, and the early sign-off of both levels. Build
outputs go to `build/`, which may be a link to a cache folder.

## Documents

- [doc/plan.rst](doc/plan.rst): structure, floorplan, clocking, power and budgets
- [doc/interface.rst](doc/interface.rst): the specification of every port and register
- [doc/design_review.rst](doc/design_review.rst): review findings and what covers each
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [runs/](runs/README.rst): the runs that decided something
