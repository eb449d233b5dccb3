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

## Release 2.0

This is release 2.0, commit 30ba294, signed off. Release 2.0 is the function of release 1.1 (table read-back, opcode 7)
built again from RTL to GDS, with the clock of every SRAM gated by that
SRAM's own enable: 32 bank clocks and the write and read clocks of the five
queue SRAMs, 42 gates in all, each a strong latch-based gate beside its
SRAM. Outline, pins, floorplan, modes and constraints are those of 1.0, and
the block's LEF equals 1.0's, so the chip only swaps the timing views.
Both tree scripts clock each gate ahead of the flip-flops by the gate's own
delay, so that the SRAM pins stay in the clock windows of 1.0
(implementation plan, Gated SRAM clocks).

Both configurations of main print SIGNOFF PASS, the top with its power
goal, and every own check and both scan shift simulations pass on the 2.0
layouts. The figures below come from the build of commit 33d35d2 (run
r21). One `make signoff SIGNOFF_ARGS=--release` from a clean checkout of the
release commit 30ba294 gave the same figures and layouts in 41 minutes,
with the release bars (r22). Later commits change documents alone. Release
1.1 (commit 298973e) was the signed-off release before 2.0. Earlier releases are rebuilt
from their own commits: 1.0 from c40b495, 1.1 from 298973e and the
unreleased 1.2 from 02c76a9. Their figures and what each left open are in
the release history of the integration notes
([doc/integration.rst](doc/integration.rst)).

| Target | Specification | 1.1 (298973e) | 2.0 | Run |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS at both levels | PASS `mau_stage-eco` (29 checks), `mau_top-eco` (31) | PASS `mau_stage` (29 checks), `mau_top` (31, with the power goal), with the release bars | r14; r21, r22 |
| power at TT on the workload | 2.0: at most 290.0 mW | 301.5 mW, 64.0 mW a stage | 274.47 mW, 61.905 mW a stage | r14; r21 |
| SRAM clock pins | 2.0: each behind its own gate | 42 ungated, 119.8 mW | 42 gated, 92.9 mW (banks 84.1, queue 8.8), gates 0.6 mW | r16; r21 |
| clock at SS, setup | 943 ps | stage +47.5 ps, top +17.5 ps, flat `func` +15.6 ps, vector links +36.9 ps (est.) | stage +26.6 ps, top +18.0 ps, flat `func` +11.8 ps, vector links +24.8 ps (est.) | r14; r21 |
| hold | met at every corner | stage +11.4 ps, top +10.1 ps, flat +7.4 ps (FF) | stage +12.1 ps, top +12.9 ps, flat +11.2 ps (FF, est.) | r14; r21 |
| insertion delay | at most 595 ps to every sink, 590 ps by the tree's aim | 558.5 to 588.5 ps at SS | 557.1 to 586.9 ps at SS, 408.1 to 450.9 at TT, 322.8 to 373.9 at FF (SRAM pins through their gates, est.) | r14; r21 |
| port registers | 560 to 595 ps at SS | 564.6 to 581.3 ps | 561.5 to 575.2 ps | r14; r21 |
| SRAM lead | at most 20 ps ahead of their level's flip-flops | at most 18.2 ps (1.0, FF) | at most 7.9 ps at SS, 13.2 at TT, 15.5 at FF; gates advanced 40.4 to 66.8 ps at SS | r12; r21 |
| skew | within 100 ps | 30.0 ps (SS) | 29.7 ps (SS), 42.8 (TT), 51.2 (FF) | r14; r21 |
| monitor interface | met in every mode; internal clock within 30 ps of the flip-flops | +136.4 ps | +106.1 ps; -7.5 ps (SS), +7.4 ps (FF) | r14; r21 |
| static IR drop | 3% on `VDD`, `VSS`; 2% on `VDDA` | `VDD` 1.64%, `VSS` 2.13%, `VDDA` 0.19% | `VDD` 0.36 + 1.26 = 1.62%, `VSS` 0.36 + 1.70 = 2.06%, `VDDA` 0.19% | r14; r21 |
| stage utilization | 53 +/- 1% | 53.4% | 53.7% | r14; r21 |
| outline, pins | those of 1.0 | unchanged | unchanged: 82.080 x 180.360 um stage, 449.604 x 204.120 um block, LEF pins equal to 1.0's (`make lef-pins`) | r14; r21 |
| cells | | stage 19,864, top 7,667 synthesized | stage 19,756, top 7,705 synthesized | r14; r21 |
| scan | 16 chains | all shift intact | all shift intact (3 chains a stage, 4 at the top) | r14; r21 |
| coverage, mutants | 90% lines and branches; 26 of 30 mutants, 14 of 20 in control | stage 100/100%, 30 of 30, control 20 of 20; top 100/99.2%, 29 of 30, control 19 of 20 | stage 100/100%, 30 of 30, control 19 of 20; top 100/99.2%, 29 of 30, control 19 of 20; the six SRAM gate mutants killed (`make gate-mutants`) | r14; r21 |
| timing views | (hand-off) | 0.09 ps optimistic, 5.11 pessimistic | 0.23 ps optimistic, 1.09 pessimistic | r14; r21 |
| throughput, bounds | 0.70 G packets/s; stage 9, return 8 cycles | 0.7072 G packets/s; 9 and 6 cycles | 0.7072 G packets/s; 9 and 6 cycles | r14; r21 |

Figures marked (est.) rest on the SRAMs' typical-only views (below).

Closed in 2.0: main's sources are those of 1.1; the SRAM clock gates in
the RTL; the plan's section on them and review rows G1 to G3; both tree
scripts with the SRAM gates; the top's pins placed from the 1.0 LEF; hold
repair of the stage with the kit's delay cells, which holds utilization at
53.7%; both levels rebuilt and signed off; the own checks of the LEF pins
and of the SRAM gates' enables; the insertion report with every SRAM pin
and its gate; the power split by SRAM group (`make analysis-power`); the
2.0 views in `views/` and the hand-off set.

Open, with the reason:

- The SRAMs have typical views only, timed with 10% derates at every
  corner, and one set of extraction rules serves every corner. Every slack
  through an SRAM pin and every insertion figure at an SRAM pin is an
  estimate.
- The top's own flip-flops land about 31 ps later in sign-off's flat
  timing than the tree's estimate (r21). The tree aims that much earlier;
  the cause of the 13 ps that the tree step's own repair and legalization
  add was not traced.
- Flat setup in `func` at SS is +11.8 ps (1.0: +22.5 ps), from `out_ready` to the
  enable of a register gate in the top's output skid.
- The stage's control mutants are 19 of 20 (1.1: 20 of 20). The survivor
  makes bank 6 repeat a read during a hold that no output uses, which
  sign-off set aside in 1.1 but not behind the new gate; it changes power
  alone (verification notes, Release 2.0).
- The late and shut gate mutants fail at the same vectors: the SRAM's own
  enable pins take the enable undelayed, so the check shows that a lost
  access is seen, not a one-cycle timing fault. A gate held open shows only
  in sign-off's power figure.
- As in 1.0: two top mutants survive (full queue out of reach), one
  unreachable branch, sign-off's DRC on sampled windows, LVS without device
  extraction, and the monitor's views are the project's reading of its data
  sheet.

Nothing is pending: `tb/pending` is empty.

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
| `make own-checks` | flat timing, insertion delay with every SRAM gate, monitor interface, IR split, bounds, four-state reset, floorplan, timing views, monitor views, port budgets, LEF pins against 1.0, SRAM gate mutants |
| `make analysis-power`, `make sram-activity` | the sign-off power split by level, group and SRAM group; the SRAM gates' enabled cycles on the workload |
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
