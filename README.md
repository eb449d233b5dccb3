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

![Routed top level](doc/images/mau_top_routed.png)

## Status

Both levels are routed, streamed to GDS and signed off: `signoff run`
prints SIGNOFF PASS for `mau_stage` and for `mau_top`, in both modes
(`func`, `shift`) and at SS, TT and FF. Flat timing across both levels and
the other hand-off checks of [doc/checks.rst](doc/checks.rst) pass. The RTL
is frozen: from here on, an RTL change needs a reason from a report, a
review finding or a failing test, named in its commit.

The layouts come from the flow of commit 4cce1b8 (the stage's layout is
unchanged since 99cd325). The stage's sign-off figures are from run r07 and
the top's from r08, both recorded in [runs/](runs/README.rst) and in
[runs/signoff.csv](runs/signoff.csv). The hand-off check figures are from
`make own-checks` on those two sign-off runs. A `make signoff` from a clean
checkout of commit 37f8f7a rebuilt both levels and gave the same figures,
with both sign-off runs passing (r09).

| Target | Specification | Measured | Run |
|---|---|---|---|
| sign-off | SIGNOFF PASS at both levels | PASS `mau_stage` (27 checks), PASS `mau_top` (29 checks) | r07, r08 |
| clock at SS, setup | 943 ps | stage +45.1 ps, top +72.3 ps, flat `func` +76.5 ps, vector links against the chip's 595 ps clock +91.8 ps | r07, r08, flat-timing |
| hold | met at every corner | stage +11.7 ps, top +9.7 ps, flat +8.8 ps (all at FF) | r07, r08, flat-timing |
| throughput | at least 0.70 G packets/s | 0.7072 G packets/s (workload run) | bench |
| stage bound | at most 9 cycles | 9 cycles, 8 without stalls | bounds, RTL assertion |
| return bound | at most 8 cycles | 6 cycles | bounds, RTL assertion |
| insertion delay | at most 595 ps to every flip-flop, SRAM and the monitor | 557.0 to 592.3 ps at SS, 415.4 to 441.4 at TT, 329.1 to 353.3 at FF | clock-report, r08 |
| skew | within 100 ps | 35.3 ps (SS), 25.9 (TT), 24.2 (FF) | clock-report, r08 |
| port registers | 560 to 595 ps at SS (implementation plan) | 575.0 to 591.4 ps | clock-report, r08 |
| monitor interface | met in every mode | worst slack +130.5 ps (code into its capture registers, func SS) | monitor-report, r08 |
| static IR drop | 3% on `VDD`, `VSS` (1% stage, 2% top); 2% on `VDDA` | `VDD` 0.68 + 1.10 = 1.78%, `VSS` 0.81 + 1.68 = 2.49%, `VDDA` 0.19% | r07, r08, ir-split |
| cells per stage | about 28,000 (planned 37,500) | 19,223 synthesized, `TABLES` = 5 | r01, r07 |
| cells at the top | about 15,000 (planned 20,000) | 7,669 synthesized | r08 |
| block outline | about 2.2 to 1 | 449.6 x 204.1 um, 2.20 to 1 | r03 |
| stage utilization | 53% | 55.6% of the rows (cells and taps) | check-top-layout |
| channels | at most 12 um | 11.856 to 12.000 um | check-top-layout |
| monitor keep-out | no cells, no other routing below M5 | clear | check-top-layout |
| SLVT share | at most 25% of cells | 6.4% of the top's cells, 2.2% of the block's | check-top-layout |
| scan | 16 chains, every scannable flip-flop | 3 chains a stage (2,016 to 2,017 flip-flops), 4 at the top (707 to 710); all shift intact | scan-sim-stage, scan-sim-top |
| coverage | lines and branches at least 90% | stage 100% / 100%, top 100% / 99.2% | r07, r08 |
| mutants | at least 85% | stage 30 of 30, top 29 of 30 | r07, r08 |
| power | (none set) | 300.5 mW at TT on the workload, 63.8 mW a stage | r08 |

## Closed and open

Closed: the specification, reference model and testbench; the RTL of both
levels at full size, now frozen; the monitor's views; constraints by mode;
synthesis, floorplans, scan chains, clock trees, routing, ECO and GDS of
both levels; the stage's abstract and timing views for each corner; the
whole sign-off of both levels; flat timing, insertion-delay,
monitor-interface and IR-split reports; the scan shift simulations; the
four-state reset simulation; the floorplan checks; coverage in CI.

Open, with the reason:

- The latest clock sink at SS is 2.7 ps inside the 595 ps cap, and the
  latest stage latency equals its 9-cycle bound. Both pass, with no margin
  to speak of.
- Two mutants of the top survive. Both touch only the queue's south SRAM
  write enable and were judged unobservable by reasoning, not by a proof
  ([doc/verification.rst](doc/verification.rst)). The queue never reaches
  64 entries in any run, so that case is untested.
- One branch of the top, in the bookkeeping of the return-bound assertion,
  cannot be reached and stays uncovered.
- Sign-off's DRC ran on a sample of windows at each level, and LVS traced
  metal to pins without extracting devices, because the kit has no LVS
  deck. The SRAMs and the monitor are black boxes.
- The bank and queue SRAMs have typical views only, timed with 10% derates
  at every corner, and one set of extraction rules serves every corner.
- The block's own abstract (LEF) and timing views for the chip are not
  written yet. The chip can take the final DEF, GDS, netlist and sign-off
  parasitics of `mau_top` from a `make signoff` build, and the stage's LEF
  and views from `build/mau_stage/abstract/`.

No sign-off check is waived or pending, so there is no `signoff/pending`.

## Using it

You need the sign-off command `signoff` (installed on the machine, with its
checks in `/opt/signoff`), the synthesis, layout, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst), OpenROAD, KLayout,
Verilator and Python 3.11. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make test` | the continuous-integration checks (below); the test command of this repository |
| `make signoff` | both levels from a clean checkout to GDS, the whole sign-off of each, the scan shift simulations and every own check (57 minutes, r09) |
| `make gds-stage`, `make gds-top` | each level through routing, ECO and GDS |
| `make stage-abstract` | the stage's LEF and timing views for SS, TT and FF |
| `make signoff-stage`, `make signoff-top` | the whole sign-off of one level |
| `make own-checks` | flat timing, insertion delay, monitor interface, IR split, bounds, four-state reset, floorplan |
| `make scan-sim-stage`, `make scan-sim-top` | a pattern through every scan chain of the final netlists |
| `signoff run signoff/mau_top.toml --only bench` | the testbench's twelve runs on the RTL |

`make test` runs the function sign-off (lock, design, bench, mutants and
coverage) of both levels, the stage's flow through global placement with its
layout and equivalence checks, the stage's flow on to its timing views, and
the early sign-off of both levels. Build outputs go to `build/`, which may
be a link to a cache folder.

## Documents

- [doc/plan.rst](doc/plan.rst): structure, floorplan, clocking, power and budgets
- [doc/interface.rst](doc/interface.rst): the specification of every port and register
- [doc/design_review.rst](doc/design_review.rst): review findings and what covers each
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/verification.rst](doc/verification.rst): testbench runs, coverage and mutants
- [doc/checks.rst](doc/checks.rst): the hand-off checks beside sign-off, with their figures
- [runs/](runs/README.rst): the runs that decided something
