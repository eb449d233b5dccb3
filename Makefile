# Kanjiroba-MAU implementation

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

PYTHON ?= python3
THREADS ?= 8
SIGNOFF_DIR ?= /opt/signoff

include flow/common/kit.mk
include tools/tools.mk

# Cells that neither synthesis nor repair may use
# Flip-flops without a scan twin stay out, so that every register can become a
# scan flip-flop after the floorplan. The fractional drives are left out as
# the kit's own flow does, against crowded pins.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*

STAMPS_SCRIPT = flow/common/stamp.py
LAYOUT_COMMON = flow/common/libraries.tcl flow/common/constraints.tcl
unquote = $(subst ",,$(1))

.PHONY: all ci test signoff-function signoff-early-top FORCE
all: place-stage
FORCE:

# Layout picture
# $(1) DEF, $(2) picture, $(3) LEF files, $(4) width in pixels, $(5) layers drawn, $(6) log
define picture
	@mkdir -p $(dir $(6))
	@QT_QPA_PLATFORM=offscreen LEF_FILES="$(3)" PICTURE_DEF=$(1) PICTURE_FILE=$(CURDIR)/$(2) PICTURE_WIDTH=$(4) \
	  PICTURE_LAYERS="$(5)" openroad -no_init -no_splash -exit flow/common/picture.tcl > $(6) 2>&1 || { tail -20 $(6); exit 1; }
	@size=$$(stat -c %s $(2)); echo "picture: $(2), $$size bytes"; \
	  test $$size -lt 307200 || { echo "picture: over 300 kB"; exit 1; }
endef

# GDS from a DEF, with the kit's cell layouts as instances
# $(1) DEF, $(2) GDS, $(3) LEF files, $(4) cell layouts, $(5) cells left empty (a pattern), $(6) log
define stream_gds
	@mkdir -p $(dir $(6))
	@echo "gds: $(2)"
	@klayout -zz -r flow/common/def_to_gds.py -rd def_file=$(1) -rd gds_file=$(2) -rd tech=$(KIT_LYT) \
	  -rd lefs="$(abspath $(3))" -rd cell_layouts="$(abspath $(4))" -rd empty_cells="$(5)" > $(6) 2>&1 \
	  || { tail -20 $(6); exit 1; }
	@grep "def_to_gds: black\|def_to_gds: wrote" $(6)
endef

# Stage partition

STAGE := mau_stage
STAGE_DIR := build/$(STAGE)
STAGE_STAMPS := $(STAGE_DIR)/stamps
STAGE_RTL := $(shell $(PYTHON) flow/common/rtl_files.py $(STAGE) rtl)
STAGE_SDC ?= constraints/$(STAGE).sdc
STAGE_VIEWS_SDC ?= constraints/$(STAGE)_views.sdc
STAGE_DEFINES ?=
STAGE_PARAMETERS ?=
STAGE_PLACE_DENSITY ?= 0.62
STAGE_SCAN_BUFFER ?= BUFx2_ASAP7_75t_R

# The flow times scan_en as a free input, so that its tree is buffered and
# shift paths are repaired; sign-off holds it in each of its modes.
STAGE_SDC_MODE ?= flow

STAGE_LIBS_SS = $(call kit_cell_libs,SS,$(KIT_VTS)) $(BANK_RAM_LIB)
STAGE_LIBS_TT = $(call kit_cell_libs,TT,$(KIT_VTS)) $(BANK_RAM_LIB)
STAGE_LIBS_FF = $(call kit_cell_libs,FF,$(KIT_VTS)) $(BANK_RAM_LIB)
STAGE_LEFS = $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(BANK_RAM_LEF)

STAGE_SYNTH_ENV = \
  SYNTH_TOP=$(STAGE) \
  SYNTH_OUT=$(STAGE_DIR)/synth \
  SYNTH_THREADS=$(THREADS) \
  SYNTH_RTL="$(STAGE_RTL)" \
  SYNTH_DEFINES="$(STAGE_DEFINES)" \
  SYNTH_PARAMETERS="$(STAGE_PARAMETERS)" \
  SYNTH_LIBS="$(STAGE_LIBS_SS)" \
  SYNTH_LEFS="$(STAGE_LEFS)" \
  SYNTH_DONT_USE="$(DONT_USE_CELLS)" \
  SYNTH_SDC=$(STAGE_SDC) \
  SYNTH_SDC_DIR=$(SIGNOFF_DIR) \
  SIGNOFF_MODE=$(STAGE_SDC_MODE)

STAGE_LAYOUT_ENV = \
  FLOW_DIR=flow \
  LAYOUT_DIR=$(STAGE_DIR) \
  DESIGN=$(STAGE) \
  SDC_FILE=$(STAGE_SDC) \
  SIGNOFF_MODE=$(STAGE_SDC_MODE) \
  LEF_FILES="$(STAGE_LEFS)" \
  LIB_FILES="$(STAGE_LIBS_SS)" \
  DONT_USE_CELLS="$(DONT_USE_CELLS)" \
  KIT_SITE=$(KIT_SITE) \
  KIT_RC_TCL=$(KIT_RC_TCL) \
  KIT_TRACKS_TCL=$(KIT_TRACKS_TCL) \
  TAP_CELL=TAPCELL_ASAP7_75t_R \
  BANK_RAM=$(BANK_RAM) \
  SIGNAL_LAYERS=M2-M6 \
  CLOCK_LAYERS=M2-M6

# Steps from the clock tree on time the slow and the fast corner together.
STAGE_CORNERS_SCRIPTS = flow/stage/corners.tcl flow/stage/timing_report.tcl flow/stage/clock_report.tcl $(LAYOUT_ESTIMATES_HOOK)
STAGE_CORNERS_ENV = \
  $(STAGE_LAYOUT_ENV) \
  LIB_FILES_FF="$(STAGE_LIBS_FF)" \
  KIT_RCX_RULES=$(KIT_RCX_RULES) \
  ESTIMATES_HOOK=$(LAYOUT_ESTIMATES_HOOK)

.PHONY: synth-stage synth-stage-tables outline-stage floorplan-stage swap-stage grid-stage \
  global-stage scan-stage place-stage cts-stage global-route-stage route-stage eco-stage gds-stage \
  report-stage report-stage-final picture-stage stage-abstract equiv-stage equiv-stage-placed equiv-stage-final \
  scan-sim-stage ci-stage signoff-early-stage signoff-stage clean-stage

# Spare cells
# Each group holds scan flip-flops behind a clock gate of their own, the gates
# that most functional fixes need, and its own tie cells. Groups stand within
# 15 um of every flip-flop and logic gate after global placement, against a
# reach of 20 um in the finished layout, and take at least 2.5% of the
# standard-cell area (implementation plan, section Spare cells).
SPARE_SCRIPTS = flow/common/spares.tcl flow/common/spare_sites.py
SCAN_ORDER_SCRIPTS = flow/common/scan_order.tcl flow/common/scan_order.py
STAGE_SPARE_MIX = ff SDFHx1_ASAP7_75t_R 4 cg ICGx1_ASAP7_75t_R 1 nand NAND2x1_ASAP7_75t_R 2 nor NOR2x1_ASAP7_75t_R 2 \
  aoi AOI22x1_ASAP7_75t_R 2 oai OAI22x1_ASAP7_75t_R 2 xor XOR2x1_ASAP7_75t_R 1 xnor XNOR2x1_ASAP7_75t_R 1 \
  inv INVx2_ASAP7_75t_R 4 buf BUFx2_ASAP7_75t_R 2 tiehi TIEHIx1_ASAP7_75t_R 1 tielo TIELOx1_ASAP7_75t_R 1
STAGE_SPARE_ENV = SPARE_MIX="$(STAGE_SPARE_MIX)" SPARE_REACH=15 SPARE_SHARE=2.5 SPARE_MACRO_MARGIN=1

# Each chain keeps the parity of its length in release 2.0, because the
# chip's patterns count the inversions of its links.
STAGE_SCAN_PARITY = odd odd even

# Content stamps
# A stamp holds the sums of a step's inputs and settings, and is rewritten
# only when they change, so a step runs again on new content and never on a
# new date alone. Each layout step stamps the database of the step before.
$(STAGE_STAMPS)/synth: FORCE
	@$(PYTHON) $(STAMPS_SCRIPT) $@ $(STAGE_RTL) $(STAGE_SDC) tools/synth.tcl \
	  --value "env=$(call unquote,$(STAGE_SYNTH_ENV))"

$(STAGE_STAMPS)/floorplan: $(STAGE_DIR)/synth.v FORCE
	@$(PYTHON) $(STAMPS_SCRIPT) $@ $< flow/stage/floorplan.tcl $(LAYOUT_COMMON) $(STAGE_SDC) \
	  --value "env=$(call unquote,$(STAGE_LAYOUT_ENV))"

$(STAGE_STAMPS)/scan: $(STAGE_DIR)/1_floorplan.odb FORCE
	@$(PYTHON) $(STAMPS_SCRIPT) $@ $< flow/stage/scan_swap.tcl $(LAYOUT_COMMON) \
	  --value "env=$(call unquote,$(STAGE_LAYOUT_ENV))"

$(STAGE_STAMPS)/grid: $(STAGE_DIR)/2_scan.odb FORCE
	@$(PYTHON) $(STAMPS_SCRIPT) $@ $< flow/stage/grid.tcl $(LAYOUT_COMMON) \
	  --value "env=$(call unquote,$(STAGE_LAYOUT_ENV))"

$(STAGE_STAMPS)/global: $(STAGE_DIR)/3_grid.odb FORCE
	@$(PYTHON) $(STAMPS_SCRIPT) $@ $< flow/stage/place_global.tcl $(LAYOUT_COMMON) $(STAGE_SDC) \
	  --value "env=$(call unquote,$(STAGE_LAYOUT_ENV))" --value "density=$(STAGE_PLACE_DENSITY)"

$(STAGE_STAMPS)/stitch: $(STAGE_DIR)/4_global.odb FORCE
	@$(PYTHON) $(STAMPS_SCRIPT) $@ $< flow/stage/scan_stitch.tcl $(SPARE_SCRIPTS) $(LAYOUT_COMMON) \
	  --value "env=$(call unquote,$(STAGE_LAYOUT_ENV))" --value "buffer=$(STAGE_SCAN_BUFFER)" \
	  --value "spares=$(call unquote,$(STAGE_SPARE_ENV))"

$(STAGE_STAMPS)/detail: $(STAGE_DIR)/5_stitch.odb FORCE
	@$(PYTHON) $(STAMPS_SCRIPT) $@ $< flow/stage/place_detail.tcl $(LAYOUT_COMMON) $(STAGE_SDC) \
	  --value "env=$(call unquote,$(STAGE_LAYOUT_ENV))"

$(STAGE_STAMPS)/cts: $(STAGE_DIR)/6_place.odb FORCE
	@$(PYTHON) $(STAMPS_SCRIPT) $@ $< flow/stage/cts.tcl $(STAGE_CORNERS_SCRIPTS) $(SCAN_ORDER_SCRIPTS) $(LAYOUT_COMMON) $(STAGE_SDC) \
	  $(STAGE_DIR)/scan_chains_placed.txt --value "env=$(call unquote,$(STAGE_CORNERS_ENV))" --value "parity=$(STAGE_SCAN_PARITY)"

$(STAGE_STAMPS)/global_route: $(STAGE_DIR)/7_cts.odb FORCE
	@$(PYTHON) $(STAMPS_SCRIPT) $@ $< flow/stage/route_global.tcl $(STAGE_CORNERS_SCRIPTS) $(LAYOUT_COMMON) $(STAGE_SDC) \
	  --value "env=$(call unquote,$(STAGE_CORNERS_ENV))"

$(STAGE_STAMPS)/route: $(STAGE_DIR)/8_global_route.odb FORCE
	@$(PYTHON) $(STAMPS_SCRIPT) $@ $< flow/stage/route_detail.tcl $(STAGE_CORNERS_SCRIPTS) $(LAYOUT_COMMON) $(STAGE_SDC) \
	  --value "env=$(call unquote,$(STAGE_CORNERS_ENV))"

$(STAGE_STAMPS)/eco: $(STAGE_DIR)/9_route.odb FORCE
	@$(PYTHON) $(STAMPS_SCRIPT) $@ $< flow/stage/eco.tcl flow/common/spares.tcl $(STAGE_CORNERS_SCRIPTS) $(LAYOUT_COMMON) $(STAGE_SDC) \
	  --value "env=$(call unquote,$(STAGE_CORNERS_ENV))"

# Synthesis
$(STAGE_DIR)/synth.v: $(STAGE_STAMPS)/synth
	$(call synthesize,$(STAGE_DIR)/synth,$(STAGE_SYNTH_ENV))
	@cp $(STAGE_DIR)/synth/synth.v $@

synth-stage: $(STAGE_DIR)/synth.v

# Trial synthesis at each table count
# The parameter is overridden for these runs alone; the package keeps the
# count that the design uses.
$(STAGE_DIR)/tables_%/synth.v: $(STAGE_STAMPS)/synth
	$(call synthesize,$(STAGE_DIR)/tables_$*,$(STAGE_SYNTH_ENV) SYNTH_OUT=$(STAGE_DIR)/tables_$* SYNTH_PARAMETERS=TABLES=$*)

synth-stage-tables: $(foreach tables,3 4 5,$(STAGE_DIR)/tables_$(tables)/synth.v)
	@grep -H "^cells\|^area\|^worst" $(foreach tables,3 4 5,$(STAGE_DIR)/tables_$(tables)/synth_results.txt)

# Outline from the cell area of synthesis
outline-stage: $(STAGE_DIR)/synth.v
	$(PYTHON) flow/stage/outline.py $(STAGE_DIR)/synth/synth_cells.txt $(STAGE_DIR)/outline.txt

# Layout steps, each from the database of the step before
$(STAGE_DIR)/1_floorplan.odb: $(STAGE_STAMPS)/floorplan
	$(call layout_step,flow/stage/floorplan.tcl,$(STAGE_DIR)/logs/1_floorplan.log,$(STAGE_LAYOUT_ENV))

$(STAGE_DIR)/2_scan.odb: $(STAGE_STAMPS)/scan
	$(call layout_step,flow/stage/scan_swap.tcl,$(STAGE_DIR)/logs/2_scan.log,$(STAGE_LAYOUT_ENV))

$(STAGE_DIR)/3_grid.odb: $(STAGE_STAMPS)/grid
	$(call layout_step,flow/stage/grid.tcl,$(STAGE_DIR)/logs/3_grid.log,$(STAGE_LAYOUT_ENV))

$(STAGE_DIR)/4_global.odb: $(STAGE_STAMPS)/global
	$(call layout_step,flow/stage/place_global.tcl,$(STAGE_DIR)/logs/4_global.log,$(STAGE_LAYOUT_ENV) PLACE_DENSITY=$(STAGE_PLACE_DENSITY))

# The stitch also writes the chains, one line each: ports, length and the
# flip-flops from scan_in to scan_out. The clock tree step stitches them again
# in clock order and writes the chains of the layout.
$(STAGE_DIR)/5_stitch.odb: $(STAGE_STAMPS)/stitch
	$(call layout_step,flow/stage/scan_stitch.tcl,$(STAGE_DIR)/logs/5_stitch.log,$(STAGE_LAYOUT_ENV) SCAN_PORT_BUFFER=$(STAGE_SCAN_BUFFER) $(STAGE_SPARE_ENV))

$(STAGE_DIR)/scan_chains_placed.txt: $(STAGE_DIR)/5_stitch.odb ;
$(STAGE_DIR)/scan_chains.txt: $(STAGE_DIR)/7_cts.odb ;

$(STAGE_DIR)/6_place.odb: $(STAGE_STAMPS)/detail
	$(call layout_step,flow/stage/place_detail.tcl,$(STAGE_DIR)/logs/6_place.log,$(STAGE_LAYOUT_ENV))

$(STAGE_DIR)/7_cts.odb: $(STAGE_STAMPS)/cts
	$(call layout_step,flow/stage/cts.tcl,$(STAGE_DIR)/logs/7_cts.log,$(STAGE_CORNERS_ENV) SCAN_PARITY="$(STAGE_SCAN_PARITY)")

$(STAGE_DIR)/8_global_route.odb: $(STAGE_STAMPS)/global_route
	$(call layout_step,flow/stage/route_global.tcl,$(STAGE_DIR)/logs/8_global_route.log,$(STAGE_CORNERS_ENV))

$(STAGE_DIR)/9_route.odb: $(STAGE_STAMPS)/route
	$(call layout_step,flow/stage/route_detail.tcl,$(STAGE_DIR)/logs/9_route.log,$(STAGE_CORNERS_ENV))

$(STAGE_DIR)/10_eco.odb: $(STAGE_STAMPS)/eco
	$(call layout_step,flow/stage/eco.tcl,$(STAGE_DIR)/logs/10_eco.log,$(STAGE_CORNERS_ENV))

floorplan-stage: $(STAGE_DIR)/1_floorplan.odb
swap-stage: $(STAGE_DIR)/2_scan.odb
grid-stage: $(STAGE_DIR)/3_grid.odb
global-stage: $(STAGE_DIR)/4_global.odb
scan-stage: $(STAGE_DIR)/5_stitch.odb
place-stage: $(STAGE_DIR)/6_place.odb
cts-stage: $(STAGE_DIR)/7_cts.odb
global-route-stage: $(STAGE_DIR)/8_global_route.odb
route-stage: $(STAGE_DIR)/9_route.odb
eco-stage: $(STAGE_DIR)/10_eco.odb

# Final layout as DEF and GDS
# Cells stay instances of the kit's layouts, and the banks, which have no
# layout, are left empty for the checks to take as black boxes.
STAGE_FINAL_STEP ?= 10_eco
STAGE_GDS_CELLS = $(foreach vt,$(KIT_VTS),$(KIT_DIR)/gds/asap7sc7p5t_28_$(call kit_vt_tag,$(vt))_220121a.gds)

$(STAGE_DIR)/final.def: $(STAGE_DIR)/$(STAGE_FINAL_STEP).odb
	@cp $(STAGE_DIR)/$(STAGE_FINAL_STEP).def $@
	@echo "final: $@ from $(STAGE_FINAL_STEP)"

$(STAGE_DIR)/final.gds: $(STAGE_DIR)/final.def flow/common/def_to_gds.py
	$(call stream_gds,$<,$@,$(STAGE_LEFS),$(STAGE_GDS_CELLS),fake.*,$(STAGE_DIR)/logs/final_gds.log)

gds-stage: $(STAGE_DIR)/final.gds

# Reports and checks of a layout step
$(STAGE_DIR)/reports/%/layout.tsv: $(STAGE_DIR)/%.odb flow/stage/report.tcl
	$(call layout_step,flow/stage/report.tcl,$(STAGE_DIR)/logs/report_$*.log,$(STAGE_LAYOUT_ENV) REPORT_STEP=$*)

# The placed rows stand at 48.5% with the read-back logic of 1.1, and the
# spare groups add 1.4 points. The clock tree, hold cells and repair take
# them to about 53% once routed (implementation plan, sections Size and
# Spare cells).
STAGE_PLACED_UTILIZATION = 49.9
STAGE_ROUTED_UTILIZATION = 53.0

report-stage: $(STAGE_DIR)/reports/6_place/layout.tsv
	$(PYTHON) flow/stage/check_layout.py $(STAGE_DIR)/reports/6_place --log $(STAGE_DIR)/logs/6_place.log \
	  --utilization $(STAGE_PLACED_UTILIZATION)

report-stage-final: $(STAGE_DIR)/reports/$(STAGE_FINAL_STEP)/layout.tsv
	$(PYTHON) flow/stage/check_layout.py $(STAGE_DIR)/reports/$(STAGE_FINAL_STEP) --utilization $(STAGE_ROUTED_UTILIZATION)

# Pictures of the placed and the routed stage, under 300 kB for the README
STAGE_PICTURES = doc/images/$(STAGE)_placed.png doc/images/$(STAGE)_routed.png

doc/images/$(STAGE)_placed.png: $(STAGE_DIR)/6_place.odb flow/common/picture.tcl
	$(call picture,$(STAGE_DIR)/6_place.def,$@,$(STAGE_LEFS),330,,$(STAGE_DIR)/logs/picture_placed.log)

doc/images/$(STAGE)_routed.png: $(STAGE_DIR)/final.def flow/common/picture.tcl
	$(call picture,$(STAGE_DIR)/final.def,$@,$(STAGE_LEFS),330,M2 M3 M4 M5 M6,$(STAGE_DIR)/logs/picture_routed.log)

picture-stage: $(STAGE_PICTURES)

# Timing and layout views for the top, one session a corner
# The views come from the final layout with its extracted wires and the
# built clock tree, so the top sees the stage's own insertion delay.
STAGE_ABSTRACT = $(foreach corner,SS TT FF,$(STAGE_DIR)/abstract/$(STAGE)_$(corner).lib)

$(STAGE_DIR)/abstract/$(STAGE)_%.lib: $(STAGE_DIR)/$(STAGE_FINAL_STEP).odb flow/common/abstract.tcl $(LAYOUT_VIEWS_HOOK) \
  $(STAGE_VIEWS_SDC) $(STAGE_SDC)
	@mkdir -p $(dir $@)
	$(call layout_step,flow/common/abstract.tcl,$(STAGE_DIR)/logs/abstract_$*.log,$(STAGE_LAYOUT_ENV) SDC_FILE=$(STAGE_VIEWS_SDC) \
	  VIEWS_HOOK=$(LAYOUT_VIEWS_HOOK) \
	  ABSTRACT_STEP=$(STAGE_FINAL_STEP) ABSTRACT_CORNER=$* LIB_FILES="$(STAGE_LIBS_$*)" KIT_RCX_RULES=$(KIT_RCX_RULES))

stage-abstract: $(STAGE_ABSTRACT)

# Netlist of a layout step
$(STAGE_DIR)/%.v: $(STAGE_DIR)/%.odb flow/stage/netlist.tcl
	$(call layout_step,flow/stage/netlist.tcl,$(STAGE_DIR)/logs/netlist_$*.log,$(STAGE_LAYOUT_ENV) NETLIST_STEP=$*)

# Equivalence with the RTL
# Scan cells load D while scan_en is low, the only state that the RTL
# describes, so the check holds scan_en at 0. Once the chains are stitched,
# scan_out is taken off both sides, since the RTL ties it low.
STAGE_EQ_LIBS = $(STAGE_LIBS_SS)

equiv-stage: $(STAGE_DIR)/synth.v
	$(call equivalence,$(STAGE_DIR)/equiv/synth,$(STAGE),$(STAGE_RTL),$<,$(STAGE_DIR)/synth/stages,$(STAGE_EQ_LIBS),scan_en)

equiv-stage-placed: $(STAGE_DIR)/6_place.v
	$(call equivalence,$(STAGE_DIR)/equiv/placed,$(STAGE),$(STAGE_RTL),$<,$(STAGE_DIR)/synth/stages,$(STAGE_EQ_LIBS),scan_en,scan_out)

equiv-stage-final: $(STAGE_DIR)/$(STAGE_FINAL_STEP).v
	$(call equivalence,$(STAGE_DIR)/equiv/final,$(STAGE),$(STAGE_RTL),$<,$(STAGE_DIR)/synth/stages,$(STAGE_EQ_LIBS),scan_en,scan_out)

# Scan shift through every chain of a netlist
# The simulation shifts a pattern through each chain with scan_en high and
# checks each chain's length and the pattern at its scan_out.
STAGE_SCAN_STEP ?= $(STAGE_FINAL_STEP)
STAGE_SCAN_DIR = $(STAGE_DIR)/scan_sim

scan-sim-stage: $(STAGE_DIR)/$(STAGE_SCAN_STEP).v $(STAGE_DIR)/scan_chains.txt flow/common/scan_shift.py
	$(PYTHON) flow/common/scan_shift.py bench --top $(STAGE) --netlist $< --chains $(STAGE_DIR)/scan_chains.txt \
	  --cells $(KIT_CELL_MODELS) --macros $(BANK_RAM_MODEL) --out $(STAGE_SCAN_DIR)
	$(call simulate,$(STAGE_SCAN_DIR),scan_shift_tb)
	$(PYTHON) flow/common/scan_shift.py check --chains $(STAGE_DIR)/scan_chains.txt --log $(STAGE_SCAN_DIR)/sim.log

# Continuous integration, synthesis through global placement and the spares
# The placed check reads the stitch step, which adds the spare groups.
ci-stage: $(STAGE_DIR)/reports/5_stitch/layout.tsv $(STAGE_DIR)/4_global.v
	$(PYTHON) flow/stage/check_layout.py $(STAGE_DIR)/reports/5_stitch --log $(STAGE_DIR)/logs/4_global.log \
	  --utilization $(STAGE_PLACED_UTILIZATION)
	$(call equivalence,$(STAGE_DIR)/equiv/global,$(STAGE),$(STAGE_RTL),$(STAGE_DIR)/4_global.v,$(STAGE_DIR)/synth/stages,$(STAGE_EQ_LIBS),scan_en)

# Early sign-off of the constraints and taps on the placed stage
signoff-early-stage: $(STAGE_DIR)/4_global.odb
	signoff run signoff/$(STAGE).toml --early $(STAGE_DIR)/4_global.def

# Options of the whole sign-off runs, such as --release for the release bars
SIGNOFF_ARGS ?=

# Whole sign-off of the routed stage, in the background of a session
# It reads final.def and final.gds and takes many minutes.
signoff-stage: $(STAGE_DIR)/final.gds $(STAGE_DIR)/final.def
	signoff run signoff/$(STAGE).toml $(SIGNOFF_ARGS)

clean-stage:
	rm -rf $(STAGE_DIR)

# Function sign-off of both levels
# The stage is tested where it stands, by the top's bench. Coverage runs in
# CI from the RTL freeze on.
SIGNOFF_FUNCTION ?= lock,design,bench,mutants,coverage

signoff-function:
	signoff run signoff/$(STAGE).toml --only $(SIGNOFF_FUNCTION)
	signoff run signoff/mau_top.toml --only $(SIGNOFF_FUNCTION)

CI_TARGETS := signoff-function ci-stage signoff-early-stage signoff-early-top

# Top level

-include flow/top.mk
-include flow/handoff.mk

# Own checks of the hand-off, which use the top's settings
include scripts/checks.mk
-include scripts/analysis.mk

# Whole sign-off of both levels, from a clean checkout, then the hand-off
# Each step is a make call of its own, so that the two sign-off runs never go
# side by side, even under -j. The top's run takes most of the machine's
# memory, and its check of the levels reads the stage's finished run.
.PHONY: signoff
signoff:
	$(MAKE) gds-stage stage-abstract gds-top handoff-views
	$(MAKE) signoff-stage
	$(MAKE) signoff-top
	$(MAKE) scan-sim-stage scan-sim-top
	$(MAKE) own-checks
	$(MAKE) handoff

ci: $(CI_TARGETS)

# The README's test command
test: ci
