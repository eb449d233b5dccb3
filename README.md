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

## Release 1.2 (in progress, not signed off)

Release 1.2 has the function of 1.1. Its read-back ECO keeps every clock
net's wires and vias of 1.0 at both levels, and a power recovery stage then
gives spare slack back (`flow/eco/`, `runs/r17`). The build folder is
`build/rel12`; release 1.1 is rebuilt from its own commit, 298973e, and
remains the signed-off release.

Done, from the working build: the analysis of 1.1 (`runs/r16`, summarized in
the implementation plan); the held routing of every ECO step, with the
clock wires of 1.0 kept at both levels (`make clock-wires`, which fails on
the 1.1 stage with 11 of 579 nets changed); the recovery rounds; SIGNOFF
PASS for `mau_stage-rel12` (29 checks, `[frozen]` and goals met: 448 cells
added, 0 moved), with the stage's registers clocked 2.6 ps later than in
1.0 at SS (7.1 ps in 1.1) and setup +35.6 ps, hold +10.7 ps. The stage's
power is 64.045 mW (63.986 in 1.1).

Open: the whole sign-off of `mau_top-rel12`, the scan shift simulations and
the own checks of the 1.2 layouts, and a clean-checkout `make signoff`
have not run. The top's power goal of 295.5 mW is pending
(`signoff/pending`): the allowed moves can give back at most about 1 mW of
the 6.0 mW asked, because 213 mW of the block's 301.5 mW are the macros'
Liberty power and the allowances, and the clock network and registers stay
(implementation plan, Clock routing and power recovery). The figures below
are those of release 1.1.

## Release 1.1

This is release 1.1, commit 298973e. It adds one configuration command to release 1.0:
opcode 7 reads a word of a stage's table bank back into the reply, so that
software can check what it wrote (interface specification, Table
read-back). The change is a functional ECO on the routed layouts of 1.0:
the 1.0 RTL and scripts are unchanged and `make` still rebuilds the 1.0
databases, the change stands as patches in `eco/`, and the ECO's scripts
(`flow/eco/`) copy the changed logic cones into the routed databases with
every start cell in its place. Ports, pins, outline, placement and clock
tree are those of 1.0, and the block's LEF is unchanged.

Both ECO'd levels are signed off: `signoff run` prints SIGNOFF PASS for
`mau_stage-eco` and `mau_top-eco`, with the locked limits of 1.0, a
`[frozen]` table against the 1.0 layouts and the ECO's goals (cells added at
most 1.5 times the copied cells, no start cell moved). The scan shift
simulations and every own check pass on the ECO'd layouts. The 1.1 figures
come from r14. A `make signoff SIGNOFF_ARGS=--release` from a clean checkout
of 298973e rebuilt 1.0 and the ECO, and all four release runs printed
SIGNOFF PASS with the same figures and the same ECO'd layouts (r15, 138
minutes). Later commits change only documents and run records.

Release 1.0 (commit c40b495) keeps its own sign-off configurations,
views and figures (r10 to r13), and `make signoff` still signs it off before
the ECO. Figures marked (est.) rest on the SRAMs' typical-only views (see
Open).

| Target | Specification | 1.0 (c40b495) | 1.1 | Run |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS at both levels | PASS `mau_stage` (29 checks with the record), PASS `mau_top` (31 checks with the record) | PASS `mau_stage-eco` (29 checks), PASS `mau_top-eco` (31 checks), with `[frozen]` and the ECO goals | r10, r11 (1.0), r14 (1.1) |
| clock at SS, setup | 943 ps | stage +50.8 ps, top +17.4 ps, flat `func` +22.5 ps, vector links against the chip's 595 ps clock +36.9 ps (est.) | stage +47.5 ps, top +17.5 ps, flat `func` +15.6 ps, vector links +36.9 ps (est.) | r10, r11, r12 (1.0), r14 (1.1) |
| hold | met at every corner | stage +13.1 ps, top +10.1 ps, flat +3.8 ps (all at FF, est.) | stage +11.4 ps, top +10.1 ps, flat +7.4 ps (all at FF, est.) | r10, r11, r12 (1.0), r14 (1.1) |
| throughput | at least 0.70 G packets/s | 0.7072 G packets/s (workload run) | 0.7072 G packets/s | bench (1.0), r14 (1.1) |
| stage bound | at most 9 cycles | 9 cycles, 8 without stalls | 9 cycles | r12 (1.0), r14 (1.1) |
| return bound | at most 8 cycles | 6 cycles | 6 cycles | r12 (1.0), r14 (1.1) |
| resubmit loop | at most 64 vectors, queue of 64 | at most 42 vectors, 5 queue entries (64 out of reach) | at most 42 vectors, 5 queue entries | r12 (1.0), r14 (1.1) |
| insertion delay | at most 595 ps to every flip-flop, SRAM and the monitor | 558.5 to 587.9 ps at SS, 412.5 to 442.7 at TT, 327.5 to 358.9 at FF (SRAM pins est.) | 558.5 to 588.5 ps at SS, 412.5 to 442.7 at TT, 327.5 to 358.9 at FF (SRAM pins est.) | r12 (1.0), r14 (1.1) |
| tree aim | every sink at most 590 ps at SS (implementation plan) | 587.9 ps | 588.5 ps | r12 (1.0), r14 (1.1) |
| skew | within 100 ps | 29.4 ps (SS), 30.2 (TT), 31.4 (FF) | 30.0 ps (SS), 30.2 (TT), 31.4 (FF) | r12 (1.0), r14 (1.1) |
| port registers | 560 to 595 ps at SS (implementation plan) | 564.6 to 581.3 ps | 564.6 to 581.3 ps | r12 (1.0), r14 (1.1) |
| monitor interface | met in every mode | worst slack +136.4 ps | +136.4 ps | r12 (1.0), r14 (1.1) |
| static IR drop | 3% on `VDD`, `VSS` (1% stage, 2% top); 2% on `VDDA` | `VDD` 0.33 + 1.29 = 1.62%, `VSS` 0.34 + 1.77 = 2.11%, `VDDA` 0.19% | `VDD` 0.33 + 1.30 = 1.64%, `VSS` 0.34 + 1.79 = 2.13%, `VDDA` 0.19% | r10, r11, r12 (1.0), r14 (1.1) |
| stage utilization | 53% | 52.8% of the rows (cells and taps) | 53.4% | r10 (1.0), r14 (1.1) |
| stage outline | at most 15,000 um2 | 82.080 x 180.360 um, 14,804 um2 | unchanged, 14,804 um2 | r10 (1.0), r14 (1.1) |
| block outline | about 2.2 to 1, at most 93,000 um2 | 449.604 x 204.120 um, 2.20 to 1, 91,773 um2 | unchanged, 91,773 um2 | r11 (1.0), r14 (1.1) |
| channels | at most 12 um | 11.856 to 12.000 um | unchanged | r12 (1.0), r14 (1.1) |
| monitor keep-out | no cells, no other routing below M5 | clear | clear | r12 (1.0), r14 (1.1) |
| SLVT share | at most 25% of cells | 8.3% of the top's cells, 1.7% of the block's | 8.3% of the top's cells, 1.7% of the block's | r12 (1.0), r14 (1.1) |
| cells per stage | about 28,000 (planned 37,500) | 19,223 synthesized, `TABLES` = 5 | 19,864 synthesized; the ECO adds 445 and removes 22 | r10 (1.0), r14 (1.1) |
| cells at the top | about 15,000 (planned 20,000) | 7,671 synthesized | 7,667 synthesized; the ECO adds 14 and removes 10 | r11 (1.0), r14 (1.1) |
| scan | 16 chains, every scannable flip-flop | 3 chains a stage (2,016 to 2,017 flip-flops), 4 at the top (707 to 709); all shift intact | unchanged chains; all shift intact on the ECO'd netlists | r12 (1.0), r14 (1.1) |
| coverage | lines and branches at least 90% | stage 100% / 100%, top 100% / 99.2% | stage 100% / 100%, top 100% / 99.2% | r10, r11 (1.0), r14 (1.1) |
| mutants | at least 85% | stage 30 of 30, top 29 of 30 | stage 30 of 30, top 29 of 30 | r10, r11 (1.0), r14 (1.1) |
| timing views | (hand-off) | at most 0.13 ps optimistic, 5.09 ps pessimistic against the routed netlists | at most 0.09 ps optimistic, 5.11 ps pessimistic | r12 (1.0), r14 (1.1) |
| power | (none set) | 299.2 mW at TT on the workload, 63.4 mW a stage | 301.5 mW at TT, 64.0 mW a stage | r10, r11 (1.0), r14 (1.1) |


## Closed and open

Closed in 1.1: table read-back in the specification, reviewed before the
RTL patch ([doc/design_review.rst](doc/design_review.rst)); the patches of
RTL, model, cases and testbench with the `readback` case; the ECO scripts of
both levels on the routed databases of 1.0; the whole sign-off of both ECO'd
levels with `[frozen]` and the ECO goals; scan and own checks on the ECO'd
layouts; the views of 1.1 in `views/1.1/`; the function checks of the ECO
in CI.

Closed in 1.0: the specification, reference model and testbench, with a run that
drives the resubmit loop to its fullest; the RTL of both levels at full
size, frozen; constraints by mode, and the chip's constraints; synthesis,
floorplans at 53% utilization, scan chains, clock trees, routing, ECO and
GDS of both levels; the block's LEF and timing views, checked against the
routed netlists; the whole sign-off of both levels with the release bars;
flat timing, insertion-delay, monitor-interface, IR-split and port-budget
reports; the monitor's views against its data sheet; the scan shift
simulations; the four-state reset simulation; the floorplan checks; the
hand-off set; coverage in CI.

Open, with the reason:

- The ECO's routing took up 11 of the stage's clock nets again, and the
  stage's flip-flops are clocked 7 ps later at SS than in 1.0 (r14). The
  tree's cells, places and sinks are unchanged and every clock limit
  passes, but the latest sink is now 1.5 ps inside the tree's aim of
  590 ps, and flat setup at `out_ready` fell from +22.5 to +15.6 ps.
- Sign-off's bench takes at most twelve runs, so the `readback` case plays
  in the `config` run's simulation, after the `config` case.
- The rule for an entry command that a reset cuts off in flight is
  specified, and not tested against the rule, because the model is not
  cycle accurate.

- The bank and queue SRAMs have typical views only, timed with 10% derates
  at every corner, and one set of extraction rules serves every corner.
  Every slack of a path through an SRAM pin and the insertion figures at
  SRAM clock pins are estimates, which bind the setup and hold limits, the
  insertion cap and the SRAM lead.
- The latest clock sink is 2.1 ps inside the tree's aim of 590 ps, the
  flat hold at the parser link's inputs is +3.8 ps at FF, and the latest
  stage latency equals its 9-cycle bound. All pass, with little margin.
- The top's timing view asks for 5.09 ps more hold at `out_ready` than the
  netlist at SS, because the layout tool times one cell of that path faster
  than the sign-off timer. It errs on the safe side.
- Two mutants of the top survive. Both touch only the queue's south SRAM
  write enable and show only with a full queue, which the ports cannot
  bring about ([doc/verification.rst](doc/verification.rst)). One branch of
  the top, in the bookkeeping of the return-bound assertion, cannot be
  reached.
- Sign-off's DRC ran on a sample of windows at each level, and LVS traced
  metal to pins without extracting devices, because the kit has no LVS
  deck. The SRAMs and the monitor are black boxes.
- The monitor's views are the project's reading of its data sheet. The
  assumptions that its owners must confirm are listed in the integration
  notes.

No sign-off check of 1.0 or 1.1 is waived or pending. `signoff/pending` holds the power goal of 1.2.

## Using it

You need the sign-off command `signoff` (installed on the machine, with its
checks in `/opt/signoff`), the synthesis, layout, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst), OpenROAD, OpenSTA,
KLayout, Verilator and Python 3.11. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make test` | the continuous-integration checks (below); the test command of this repository |
| `make signoff` | both levels of 1.0 from a clean checkout to GDS, the whole sign-off of each, the scan shift simulations and every own check, then the same for the ECO of 1.1, and both hand-off sets (138 minutes, r15); `SIGNOFF_ARGS=--release` adds the release bars |
| `make gds-stage`, `make gds-top` | each level through routing, ECO and GDS |
| `make stage-abstract` | the stage's LEF and timing views for SS, TT and FF |
| `make handoff-views`, `make update-views` | the block's LEF and timing views, and their committed copies in `views/` |
| `make handoff` | every view for the chip: 1.1 in `build/eco/handoff`, 1.0 in `build/handoff`, after the sign-off runs |
| `make signoff-stage`, `make signoff-top` | the whole sign-off of one level |
| `make own-checks` | flat timing, insertion delay, monitor interface, IR split, bounds, four-state reset, floorplan, timing views, monitor views, port budgets |
| `make scan-sim-stage`, `make scan-sim-top` | a pattern through every scan chain of the final netlists |
| `signoff run signoff/mau_top.toml --only bench` | the testbench's twelve runs on the RTL |
| `make eco-src` | the sources of 1.1: a copy with the patches of `eco/` applied, in `build/eco/src` |
| `make eco-cases`, `make eco-cases-check` | the patch of the generated cases, and a check that every other case is unchanged |
| `make eco-stage`, `make eco-top` | the read-back ECO on the routed databases of 1.0, with the final views of each level |
| `make eco-signoff` | the whole sign-off of both ECO'd levels, their scan shift simulations and every own check on them |
| `make eco-update-views` | the committed views of 1.2 in `views/1.2/` |
| `make eco-recover-stage`, `make eco-recover-top` | the power recovery rounds of 1.2 |
| `make clock-wires` | every clock net's wires and vias against the routed layouts of 1.0 |

`make test` runs the function sign-off (lock, design, bench, mutants and
coverage) of both levels of 1.0 and of both ECO configurations on the
patched RTL, the stage's flow through global placement with its
layout and equivalence checks, the stage's flow on to its timing views, and
the early sign-off of both levels. Build outputs go to `build/`, which may
be a link to a cache folder.

## Documents

- [doc/plan.rst](doc/plan.rst): structure, floorplan, clocking, power and budgets
- [doc/interface.rst](doc/interface.rst): the specification of every port and register
- [doc/design_review.rst](doc/design_review.rst): review findings and what covers each
- [doc/integration.rst](doc/integration.rst): notes for chip integration, views and partition budgets
- [doc/verification.rst](doc/verification.rst): testbench runs, coverage and mutants
- [doc/checks.rst](doc/checks.rst): the hand-off checks beside sign-off, with their figures
- [runs/](runs/README.rst): the runs that decided something
