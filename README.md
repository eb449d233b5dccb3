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

## Release 2.1

Release 2.1 prepares the block for a metal-only ECO. Both levels hold spare
cells: 35 groups in each stage and 38 at the top, each with scan flip-flops
behind a register clock gate of its own, the gates of most functional fixes
and its own tie cells, named `eco_spare_g<group>_<role><index>` and listed
in a spare map. The room comes from hold repair at its causes: the scan
chains are stitched again in clock order once the tree is built, every
level boundary shares one hold budget (outputs hold 30 ps after the level's
mean clock, inputs change 14 ps after it), and hold repair keeps its delay
off nets on setup-critical paths. The RTL, outline, pins, modes and the LEF
are those of 2.0 (implementation plan, Hold repair and spare cells).

Release 2.1 is commit abd331a, signed off; later commits change documents
and the layout picture only, and release 2.0 (commit 30ba294) is the one
before. `make signoff SIGNOFF_ARGS=--release` in a clean checkout of
abd331a exits 0 in 41 minutes (run r26): both levels print SIGNOFF PASS
with the release bars and the power goal, both scan shift simulations
pass, every own check passes and the hand-off set is written. Its layouts
equal those of the working build of run r25, whose figures the table gives.

| Target | Specification | 2.0 (30ba294) | 2.1 | Run |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS at both levels | PASS `mau_stage` (29 checks), `mau_top` (31, with the power goal), release bars | PASS `mau_stage` (29), `mau_top` (31, with the power goal), release bars | r21; r25 |
| power at TT on the workload | at most 290.0 mW | 274.47 mW, 61.905 mW a stage | 275.84 mW, 62.160 mW a stage | r21; r25 |
| stage delay cells | 2.1: cut at their causes | 4,996, 314.7 um2 (7.4% of cells) | 2,062, 124.5 um2 (3.0%); scan inputs 2,687 to 265 | r21; r23 |
| spare cells | 2.1: 2 to 3% of each level, within about 20 um | none | stage 35 groups, 2.9%, every flip-flop and logic gate within 15.5 um; top 38 groups, 2.8%, within 17.6 um | r25 |
| clock at SS, setup | 943 ps | stage +26.6 ps, top +18.0 ps, flat `func` +11.8 ps | stage +43.3 ps, top +2.7 ps, flat `func` +2.5 ps | r21; r25 |
| hold | met at every corner | stage +12.1 ps, top +12.9 ps, flat +11.2 ps (FF) | stage +11.8 ps, top +10.0 ps, flat +10.0 ps (FF) | r21; r25 |
| boundary hold budget | 2.1: D with 2 ps margin in 16 ps | (50 ps between outputs and inputs) | D from -7.7 to +11.9 ps, within the budget (`make boundary-hold`) | r25 |
| insertion delay | every sink at most 595 ps at SS, port registers 560 to 595 ps | 557.1 to 586.9 ps; port registers 561.5 to 575.2 ps | every sink 558.3 to 588.1 ps at SS; port registers 562.6 to 576.7 ps | r21; r25 |
| SRAM lead | at most 20 ps | at most 15.5 ps (FF) | at most 6.1 ps at SS, 16.7 ps (FF) | r21; r25 |
| static IR drop | 3% on `VDD`, `VSS`; 2% on `VDDA` | `VDD` 1.62%, `VSS` 2.06%, `VDDA` 0.19% | `VDD` 0.37 + 1.27 = 1.64%, `VSS` 0.35 + 1.71 = 2.06%, `VDDA` 0.19% | r21; r25 |
| stage utilization | 53 +/- 1% | 53.7% | 52.9% | r21; r25 |
| outline, pins | those of 1.0 | unchanged, LEF pins equal to 1.0's | unchanged, LEF pins equal to 1.0's (`make lef-pins`) | r21; r25 |
| scan | 16 chains, parities of 2.0 | 3 chains a stage (2,017, 2,017, 2,016), 4 at the top (708, 708, 710, 707) | 3 a stage (2,063, 2,063, 2,064), 4 at the top (726, 728, 728, 727), parities kept, all shift intact | r21; r25 |
| timing views | (hand-off) | 0.23 ps optimistic, 1.09 pessimistic | within 0.21 ps optimistic and 9.51 ps pessimistic (the top's `scan_in[2]` in `shift`) | r21; r25 |
| coverage, mutants | 90% lines and branches; 26 of 30 mutants, 14 of 20 in control | stage 100/100%, 30 of 30, control 19 of 20; top 100/99.2%, 29 of 30, control 19 of 20 | the same | r21; r25 |
| throughput, bounds | 0.70 G packets/s; stage 9, return 8 cycles | 0.7070 G packets/s at 1.5 passes a packet; 9 and 6 cycles | 0.7070 G packets/s at 1.5 passes a packet; 9 and 6 cycles | r21; r25 |

Closed in 2.1: the plan's section on hold repair and spare cells and
review rows S1 to S10; spare groups at both levels with their map; the
chains stitched in clock order with their parities; the boundary hold
budget, measured by `make boundary-hold`; hold repair off setup-critical
trunks; the floorplan check with spares, reach (every flip-flop and logic
gate) and scan rules, and a top ECO that moves a gate beyond the reach back
towards its group; the top's insertion window, with the spare gates levelled
again on routed wires at the top's ECO (implementation plan, Top tree with
the spares); timing views written as the sign-off timer times each gate's
inputs; the delay cells by class (`make analysis-delay-cells`); the
hand-off's scan description and spare maps; both levels rebuilt and signed
off; the 2.1 views in `views/`.

Open, with the reason:

- Thin margins. The top meets setup by 2.7 ps at SS in sign-off (flat
  `func` +2.5 ps), on paths from `out_ready` into the output skid; the
  routed ECO repairs below 5 ps by the layout tool's own timing, which reads
  these paths 6.2 ps better. The top's port registers start 2.6 ps above
  the 560 ps floor. The top's view asks 9.51 ps more setup at `scan_in[2]`
  in `shift` at SS than the flat top, against the 10 ps limit.
- The top's tree aims its flip-flops at 565 ps and its queue SRAMs at
  576 ps because sign-off's extraction reads the built tree 5 to 11 ps
  later than the layout tool's estimate and the SRAM branch 0 to 4 ps
  earlier; a change that moves that difference moves the window. Why the
  tree step's repair moved the top's flip-flops 11 to 24 ps in the first
  builds of 2.1 was not traced.
- The SRAMs have typical views only, timed with 10% derates at every corner,
  so every slack and insertion figure at an SRAM pin is an estimate.
- Two make rules lack a prerequisite: the top's timing views read the
  stage's view of the same corner without building it, so `make
  update-views` stops in a build that holds only the stage's SS and FF views
  (`make stage-abstract` first serves), and `make own-checks` does not
  build the routed netlists that its timing-view check reads (`make
  signoff` builds them first, in its scan shift simulations).
- As in 2.0: the stage's control mutants are 19 of 20, the late and shut
  gate mutants fail at the same vectors, two top mutants survive, one
  unreachable branch, DRC on sampled windows, LVS without device
  extraction, and the monitor's views are the project's reading of its data
  sheet.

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
| `make own-checks` | flat timing, insertion delay with every SRAM gate, monitor interface, IR split, bounds, four-state reset, floorplan with spares and scan chains, timing views, monitor views, port budgets, LEF pins against 1.0, boundary hold budget, SRAM gate mutants |
| `make analysis-delay-cells` | delay cells of hold repair by class, and scan steps by clock leaf, against an earlier build |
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
