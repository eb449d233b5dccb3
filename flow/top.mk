# Block top level

TOP := mau_top
TOP_DIR := build/$(TOP)
TOP_STAMPS := $(TOP_DIR)/stamps
TOP_RTL = $(shell $(PYTHON) flow/common/rtl_files.py $(TOP) rtl)
TOP_SDC ?= constraints/$(TOP).sdc
TOP_SDC_MODE ?= flow
TOP_THREADS ?= 4
TOP_PLACE_DENSITY ?= 0.55

# Hardened stage, from its abstract and timing views
TOP_STAGE_LEF ?= $(STAGE_DIR)/abstract/$(STAGE).lef
TOP_STAGE_LIB ?= $(STAGE_DIR)/abstract/$(STAGE)_SS.lib

# The stage writes its LEF beside its slow view
$(STAGE_DIR)/abstract/$(STAGE).lef: $(STAGE_DIR)/abstract/$(STAGE)_SS.lib ;

# Queue SRAM and monitor
QUEUE_RAM = fakeregfile_64x64
QUEUE_RAM_LEF = $(KIT_LEF_DIR)/$(QUEUE_RAM).lef
QUEUE_RAM_LIB = $(KIT_LIB_DIR)/$(QUEUE_RAM).lib
MONITOR_LEF = views/tv_monitor.lef
MONITOR_LIB_SS = views/tv_monitor_ss.lib

TOP_MACRO_LIBS_SS = $(QUEUE_RAM_LIB) $(MONITOR_LIB_SS) $(TOP_STAGE_LIB)
TOP_LIBS_SS = $(call kit_cell_libs,SS,$(KIT_VTS)) $(TOP_MACRO_LIBS_SS)

# Fast corner, from the clock tree on
MONITOR_LIB_FF = views/tv_monitor_ff.lib
TOP_STAGE_LIB_FF ?= $(STAGE_DIR)/abstract/$(STAGE)_FF.lib
TOP_MACRO_LIBS_FF = $(QUEUE_RAM_LIB) $(MONITOR_LIB_FF) $(TOP_STAGE_LIB_FF)
TOP_LIBS_FF = $(call kit_cell_libs,FF,$(KIT_VTS)) $(TOP_MACRO_LIBS_FF)
TOP_LEFS = $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(QUEUE_RAM_LEF) $(MONITOR_LEF) $(TOP_STAGE_LEF)

TOP_SYNTH_ENV = \
  SYNTH_TOP=$(TOP) \
  SYNTH_OUT=$(TOP_DIR)/synth \
  SYNTH_THREADS=$(TOP_THREADS) \
  SYNTH_RTL="$(TOP_RTL)" \
  SYNTH_DEFINES= \
  SYNTH_PARAMETERS= \
  SYNTH_LIBS="$(TOP_LIBS_SS)" \
  SYNTH_LEFS="$(TOP_LEFS)" \
  SYNTH_DONT_USE="$(DONT_USE_CELLS)" \
  SYNTH_SDC=$(TOP_SDC) \
  SYNTH_SDC_DIR=$(SIGNOFF_DIR) \
  SIGNOFF_MODE=$(TOP_SDC_MODE)

# The top routes signals on M2 to M7 and keeps M8 and M9 for the supply mesh.
TOP_LAYOUT_ENV = \
  FLOW_DIR=flow \
  LAYOUT_DIR=$(TOP_DIR) \
  DESIGN=$(TOP) \
  SDC_FILE=$(TOP_SDC) \
  SIGNOFF_MODE=$(TOP_SDC_MODE) \
  LEF_FILES="$(TOP_LEFS)" \
  LIB_FILES="$(TOP_LIBS_SS)" \
  DONT_USE_CELLS="$(DONT_USE_CELLS)" \
  KIT_SITE=$(KIT_SITE) \
  KIT_RC_TCL=$(KIT_RC_TCL) \
  KIT_TRACKS_TCL=$(KIT_TRACKS_TCL) \
  TAP_CELL=TAPCELL_ASAP7_75t_R \
  SIGNAL_LAYERS=M2-M7 \
  CLOCK_LAYERS=M2-M7

# Steps from the clock tree on time the slow and the fast corner together.
TOP_CORNERS_ENV = \
  $(TOP_LAYOUT_ENV) \
  LIB_FILES_FF="$(TOP_LIBS_FF)" \
  STAGE_VIEW_SS=$(TOP_STAGE_LIB) \
  STAGE_VIEW_FF=$(TOP_STAGE_LIB_FF) \
  STAGE_CHAINS=$(STAGE_DIR)/scan_chains.txt \
  RCX_RULES=$(KIT_RCX_RULES) \
  KIT_RCX_RULES=$(KIT_RCX_RULES) \
  ESTIMATES_HOOK=$(LAYOUT_ESTIMATES_HOOK)

# The top runs beside the stage, on fewer cores
$(TOP_DIR)/%: private THREADS = $(TOP_THREADS)
equiv-top equiv-top-placed: THREADS = $(TOP_THREADS)

.PHONY: synth-top floorplan-top swap-top grid-top global-top scan-top place-top cts-top \
  global-route-top route-top eco-top gds-top report-top picture-top equiv-top equiv-top-placed \
  scan-sim-top signoff-top power-sources-top check-power-sources-top drop-top clean-top

# Spare groups
# The top's groups are half the stage's, since its logic is spread thin over
# the regions and channels and reach sets their count. They stand within
# 17 um of the cells, since 15 um took 47 groups, 3.4% of the finished top's
# cell area (r23), and cells moved less than 1 um from their estimate in the
# stage. The share is set at insertion, and the top's cell area then grows by
# about a third with the tree, hold repair and repair (1,970 to 2,610 um2).
TOP_SPARE_MIX = ff SDFHx1_ASAP7_75t_R 2 cg ICGx1_ASAP7_75t_R 1 nand NAND2x1_ASAP7_75t_R 1 nor NOR2x1_ASAP7_75t_R 1 \
  aoi AOI22x1_ASAP7_75t_R 1 oai OAI22x1_ASAP7_75t_R 1 xor XOR2x1_ASAP7_75t_R 1 inv INVx2_ASAP7_75t_R 1 \
  buf BUFx2_ASAP7_75t_R 1 tiehi TIEHIx1_ASAP7_75t_R 1 tielo TIELOx1_ASAP7_75t_R 1
TOP_SPARE_ENV = SPARE_MIX="$(TOP_SPARE_MIX)" SPARE_REACH=17 SPARE_SHARE=3.0 SPARE_MACRO_MARGIN=1 SPARE_MONITOR_MARGIN=7
TOP_SCAN_PARITY = even even even odd

# Content stamps
# The macros' views are stamped too, since a new stage abstract changes the
# top's synthesis and floorplan, and every layout step times the top with the
# views of the corners that it loads.
TOP_VIEWS_SS = $(TOP_MACRO_LIBS_SS)
TOP_VIEWS_CORNERS = $(TOP_MACRO_LIBS_SS) $(TOP_MACRO_LIBS_FF)
$(TOP_STAMPS)/synth: $(TOP_MACRO_LIBS_SS) FORCE
	@$(PYTHON) $(STAMPS_SCRIPT) $@ $(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(TOP_MACRO_LIBS_SS) \
	  --value "env=$(call unquote,$(TOP_SYNTH_ENV))"

# Pin placement of release 1.0, which every later release keeps
flow/top/pins.tcl: views/1.0/$(TOP).lef flow/top/pins_from_lef.py
	$(PYTHON) flow/top/pins_from_lef.py $< $@

$(TOP_STAMPS)/floorplan: $(TOP_DIR)/synth.v $(TOP_STAGE_LEF) $(TOP_VIEWS_SS) FORCE
	@$(PYTHON) $(STAMPS_SCRIPT) $@ $(TOP_VIEWS_SS) $< flow/top/floorplan.tcl flow/top/pins.tcl $(LAYOUT_COMMON) $(TOP_SDC) \
	  $(TOP_STAGE_LEF) $(MONITOR_LEF) --value "env=$(call unquote,$(TOP_LAYOUT_ENV))"

$(TOP_STAMPS)/scan: $(TOP_DIR)/1_floorplan.odb $(TOP_VIEWS_SS) FORCE
	@$(PYTHON) $(STAMPS_SCRIPT) $@ $(TOP_VIEWS_SS) $< flow/stage/scan_swap.tcl $(LAYOUT_COMMON) \
	  --value "env=$(call unquote,$(TOP_LAYOUT_ENV))"

$(TOP_STAMPS)/grid: $(TOP_DIR)/2_scan.odb $(TOP_VIEWS_SS) FORCE
	@$(PYTHON) $(STAMPS_SCRIPT) $@ $(TOP_VIEWS_SS) $< flow/top/grid.tcl $(LAYOUT_COMMON) \
	  --value "env=$(call unquote,$(TOP_LAYOUT_ENV))"

$(TOP_STAMPS)/global: $(TOP_DIR)/3_grid.odb $(TOP_VIEWS_SS) FORCE
	@$(PYTHON) $(STAMPS_SCRIPT) $@ $(TOP_VIEWS_SS) $< flow/top/place_global.tcl $(LAYOUT_COMMON) $(TOP_SDC) \
	  --value "env=$(call unquote,$(TOP_LAYOUT_ENV))" --value "density=$(TOP_PLACE_DENSITY)"

$(TOP_STAMPS)/stitch: $(TOP_DIR)/4_global.odb $(TOP_VIEWS_SS) FORCE
	@$(PYTHON) $(STAMPS_SCRIPT) $@ $(TOP_VIEWS_SS) $< flow/top/scan_stitch.tcl $(SPARE_SCRIPTS) $(LAYOUT_COMMON) $(TOP_SDC) \
	  --value "env=$(call unquote,$(TOP_LAYOUT_ENV))" --value "spares=$(call unquote,$(TOP_SPARE_ENV))"

$(TOP_STAMPS)/detail: $(TOP_DIR)/5_stitch.odb $(TOP_VIEWS_SS) FORCE
	@$(PYTHON) $(STAMPS_SCRIPT) $@ $(TOP_VIEWS_SS) $< flow/top/place_detail.tcl $(LAYOUT_COMMON) $(TOP_SDC) \
	  --value "env=$(call unquote,$(TOP_LAYOUT_ENV))"

$(TOP_STAMPS)/cts: $(TOP_DIR)/6_place.odb $(TOP_VIEWS_CORNERS) $(STAGE_DIR)/scan_chains.txt FORCE
	@$(PYTHON) $(STAMPS_SCRIPT) $@ $(TOP_MACRO_LIBS_SS) $< flow/top/cts.tcl flow/top/corners.tcl flow/top/clock_groups.tcl $(SCAN_ORDER_SCRIPTS) \
	  $(LAYOUT_ESTIMATES_HOOK) $(LAYOUT_COMMON) $(TOP_SDC) $(TOP_MACRO_LIBS_FF) $(STAGE_DIR)/scan_chains.txt \
	  $(TOP_DIR)/scan_chains_placed.txt --value "env=$(call unquote,$(TOP_CORNERS_ENV))" --value "parity=$(TOP_SCAN_PARITY)"

$(TOP_STAMPS)/global_route: $(TOP_DIR)/7_cts.odb $(TOP_VIEWS_CORNERS) FORCE
	@$(PYTHON) $(STAMPS_SCRIPT) $@ $(TOP_VIEWS_CORNERS) $< flow/top/route_global.tcl flow/top/corners.tcl flow/top/summary.tcl $(LAYOUT_ESTIMATES_HOOK) $(LAYOUT_COMMON) $(TOP_SDC) \
	  --value "env=$(call unquote,$(TOP_CORNERS_ENV))"

$(TOP_STAMPS)/route: $(TOP_DIR)/8_global_route.odb $(TOP_VIEWS_CORNERS) FORCE
	@$(PYTHON) $(STAMPS_SCRIPT) $@ $(TOP_VIEWS_CORNERS) $< flow/top/route_detail.tcl flow/top/corners.tcl flow/top/summary.tcl $(LAYOUT_ESTIMATES_HOOK) $(LAYOUT_COMMON) $(TOP_SDC) \
	  --value "env=$(call unquote,$(TOP_CORNERS_ENV))"

$(TOP_STAMPS)/eco: $(TOP_DIR)/9_route.odb $(TOP_VIEWS_CORNERS) FORCE
	@$(PYTHON) $(STAMPS_SCRIPT) $@ $(TOP_VIEWS_CORNERS) $< flow/top/eco.tcl flow/common/spares.tcl flow/top/corners.tcl flow/top/summary.tcl flow/top/clock_groups.tcl $(LAYOUT_ESTIMATES_HOOK) $(LAYOUT_COMMON) $(TOP_SDC) \
	  --value "env=$(call unquote,$(TOP_CORNERS_ENV))"

# Synthesis, with the stages, queue SRAMs and monitor as library cells
$(TOP_DIR)/synth.v: $(TOP_STAMPS)/synth
	$(call synthesize,$(TOP_DIR)/synth,$(TOP_SYNTH_ENV))
	@cp $(TOP_DIR)/synth/synth.v $@

synth-top: $(TOP_DIR)/synth.v

# Layout steps, each from the database of the step before
$(TOP_DIR)/1_floorplan.odb: $(TOP_STAMPS)/floorplan
	$(call layout_step,flow/top/floorplan.tcl,$(TOP_DIR)/logs/1_floorplan.log,$(TOP_LAYOUT_ENV))

$(TOP_DIR)/2_scan.odb: $(TOP_STAMPS)/scan
	$(call layout_step,flow/stage/scan_swap.tcl,$(TOP_DIR)/logs/2_scan.log,$(TOP_LAYOUT_ENV))

$(TOP_DIR)/3_grid.odb: $(TOP_STAMPS)/grid
	$(call layout_step,flow/top/grid.tcl,$(TOP_DIR)/logs/3_grid.log,$(TOP_LAYOUT_ENV))

$(TOP_DIR)/4_global.odb: $(TOP_STAMPS)/global
	$(call layout_step,flow/top/place_global.tcl,$(TOP_DIR)/logs/4_global.log,$(TOP_LAYOUT_ENV) PLACE_DENSITY=$(TOP_PLACE_DENSITY))

$(TOP_DIR)/5_stitch.odb: $(TOP_STAMPS)/stitch
	$(call layout_step,flow/top/scan_stitch.tcl,$(TOP_DIR)/logs/5_stitch.log,$(TOP_LAYOUT_ENV) $(TOP_SPARE_ENV))

$(TOP_DIR)/6_place.odb: $(TOP_STAMPS)/detail
	$(call layout_step,flow/top/place_detail.tcl,$(TOP_DIR)/logs/6_place.log,$(TOP_LAYOUT_ENV))

$(TOP_DIR)/7_cts.odb: $(TOP_STAMPS)/cts
	$(call layout_step,flow/top/cts.tcl,$(TOP_DIR)/logs/7_cts.log,$(TOP_CORNERS_ENV) SCAN_PARITY="$(TOP_SCAN_PARITY)")

$(TOP_DIR)/8_global_route.odb: $(TOP_STAMPS)/global_route
	$(call layout_step,flow/top/route_global.tcl,$(TOP_DIR)/logs/8_global_route.log,$(TOP_CORNERS_ENV))

$(TOP_DIR)/9_route.odb: $(TOP_STAMPS)/route
	$(call layout_step,flow/top/route_detail.tcl,$(TOP_DIR)/logs/9_route.log,$(TOP_CORNERS_ENV))

$(TOP_DIR)/10_eco.odb: $(TOP_STAMPS)/eco
	$(call layout_step,flow/top/eco.tcl,$(TOP_DIR)/logs/10_eco.log,$(TOP_CORNERS_ENV))

floorplan-top: $(TOP_DIR)/1_floorplan.odb
swap-top: $(TOP_DIR)/2_scan.odb
grid-top: $(TOP_DIR)/3_grid.odb
global-top: $(TOP_DIR)/4_global.odb
scan-top: $(TOP_DIR)/5_stitch.odb
place-top: $(TOP_DIR)/6_place.odb
cts-top: $(TOP_DIR)/7_cts.odb
global-route-top: $(TOP_DIR)/8_global_route.odb
route-top: $(TOP_DIR)/9_route.odb
eco-top: $(TOP_DIR)/10_eco.odb

# Reports of a layout step, timed in the functional mode
$(TOP_DIR)/reports/%/figures.txt: $(TOP_DIR)/%.odb flow/top/report.tcl
	$(call layout_step,flow/top/report.tcl,$(TOP_DIR)/logs/report_$*.log,$(TOP_LAYOUT_ENV) SIGNOFF_MODE=func REPORT_STEP=$*)

report-top: $(TOP_DIR)/reports/6_place/figures.txt
	@cat $<

# Netlist of a layout step
$(TOP_DIR)/%.v: $(TOP_DIR)/%.odb flow/stage/netlist.tcl
	$(call layout_step,flow/stage/netlist.tcl,$(TOP_DIR)/logs/netlist_$*.log,$(TOP_LAYOUT_ENV) NETLIST_STEP=$*)

# Equivalence with the RTL
# The stages, queue SRAMs and monitor are compared at their pins, and the
# check holds scan_en at 0 as for the stage. The checker runs in its own
# folder, so the project's views are named by full path.
TOP_EQ_LIBS = $(abspath $(TOP_LIBS_SS))

equiv-top: $(TOP_DIR)/synth.v
	$(call equivalence,$(TOP_DIR)/equiv/synth,$(TOP),$(TOP_RTL),$<,$(TOP_DIR)/synth/stages,$(TOP_EQ_LIBS),scan_en)

equiv-top-placed: $(TOP_DIR)/6_place.v
	$(call equivalence,$(TOP_DIR)/equiv/placed,$(TOP),$(TOP_RTL),$<,$(TOP_DIR)/synth/stages,$(TOP_EQ_LIBS),scan_en)

# Picture of the placed top
picture-top: $(TOP_DIR)/6_place.odb
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(TOP_LEFS)" PICTURE_DEF=$(TOP_DIR)/6_place.def \
	  PICTURE_FILE=$(CURDIR)/doc/images/$(TOP)_placed.png PICTURE_WIDTH=640 \
	  openroad -no_init -no_splash -exit flow/top/picture.tcl > $(TOP_DIR)/logs/picture.log 2>&1

clean-top:
	rm -rf $(TOP_DIR)

# Early sign-off of the top's constraints on its synthesized netlist
# Sign-off links the stage by its timing views of all three corners.
signoff-early-top: $(TOP_DIR)/synth.v $(STAGE_ABSTRACT)
	signoff run signoff/$(TOP).toml --early $(TOP_DIR)/synth.v

# Final layout as DEF and GDS
# The stages are the stage's own GDS, and the queue SRAMs and the monitor,
# which have no layout, stay empty for the checks to take as black boxes.
TOP_FINAL_STEP ?= 10_eco
TOP_GDS_CELLS = $(foreach vt,$(KIT_VTS),$(KIT_DIR)/gds/asap7sc7p5t_28_$(call kit_vt_tag,$(vt))_220121a.gds) \
  $(STAGE_DIR)/final.gds

$(TOP_DIR)/final.def: $(TOP_DIR)/$(TOP_FINAL_STEP).odb
	@cp $(TOP_DIR)/$(TOP_FINAL_STEP).def $@
	@echo "final: $@ from $(TOP_FINAL_STEP)"

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def $(STAGE_DIR)/final.gds flow/common/def_to_gds.py
	$(call stream_gds,$<,$@,$(TOP_LEFS),$(TOP_GDS_CELLS),fake.*|tv_monitor,$(TOP_DIR)/logs/final_gds.log)

gds-top: $(TOP_DIR)/final.gds

# The routed picture leaves out the supply mesh, which covers the whole block.
doc/images/$(TOP)_routed.png: $(TOP_DIR)/final.def flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(TOP_LEFS)" PICTURE_DEF=$(TOP_DIR)/final.def \
	  PICTURE_FILE=$(CURDIR)/$@ PICTURE_WIDTH=640 \
	  openroad -no_init -no_splash -exit flow/top/picture.tcl > $(TOP_DIR)/logs/picture_routed.log 2>&1
	@size=$$(stat -c %s $@); echo "picture: $@, $$size bytes"; \
	  test $$size -lt 307200 || { echo "picture: over 300 kB"; exit 1; }

# Power sources for sign-off
# The grid step writes a feed point on each strap under every bump, and the
# committed copy must match it.
TOP_POWER_SOURCES = signoff/$(TOP).power.toml

power-sources-top: $(TOP_DIR)/3_grid.odb
	cp $(TOP_DIR)/power_sources.toml $(TOP_POWER_SOURCES)

check-power-sources-top: $(TOP_DIR)/3_grid.odb
	@cmp -s $(TOP_DIR)/power_sources.toml $(TOP_POWER_SOURCES) \
	  || { echo "power sources: $(TOP_POWER_SOURCES) differs from the grid's, run make power-sources-top"; exit 1; }
	@echo "power sources: $(TOP_POWER_SOURCES) matches the grid"

# Scan shift through all sixteen chains of the block
# The stages run as their final netlists, so the twelve stage chains are
# shifted from the block's ports along with the top's four.
TOP_SCAN_DIR = $(TOP_DIR)/scan_sim
TOP_SCAN_STAGE_NETLIST ?= $(STAGE_DIR)/$(STAGE_FINAL_STEP).v
TOP_SCAN_MODELS = models/fakeregfile_64x64.sv tb/tv_monitor_env.sv models/tv_monitor.sv $(BANK_RAM_MODEL) $(TOP_SCAN_STAGE_NETLIST)

scan-sim-top: $(TOP_DIR)/$(TOP_FINAL_STEP).v $(TOP_SCAN_STAGE_NETLIST) $(STAGE_DIR)/scan_chains.txt \
  flow/common/scan_shift.py flow/top/scan_chains.py
	@mkdir -p $(TOP_SCAN_DIR)
	$(PYTHON) flow/top/scan_chains.py --top $(TOP_DIR)/scan_chains.txt --stage $(STAGE_DIR)/scan_chains.txt \
	  --rtl rtl/$(TOP).sv --out $(TOP_SCAN_DIR)/chains.txt
	$(PYTHON) flow/common/scan_shift.py bench --top $(TOP) --netlist $< --chains $(TOP_SCAN_DIR)/chains.txt \
	  --cells $(KIT_CELL_MODELS) --macros $(TOP_SCAN_MODELS) --out $(TOP_SCAN_DIR)
	$(call simulate,$(TOP_SCAN_DIR),scan_shift_tb)
	$(PYTHON) flow/common/scan_shift.py check --chains $(TOP_SCAN_DIR)/chains.txt --log $(TOP_SCAN_DIR)/sim.log

# Whole sign-off of the routed top, long enough to run in the background
signoff-top: $(TOP_DIR)/final.gds $(TOP_DIR)/final.def check-power-sources-top
	signoff run signoff/$(TOP).toml $(SIGNOFF_ARGS)

# The stitch also writes the chains, one line each: ports, length and the
# flip-flops from scan_in to scan_out. The clock tree step stitches them again
# in clock order and writes the chains of the layout.
$(TOP_DIR)/scan_chains_placed.txt: $(TOP_DIR)/5_stitch.odb ;
$(TOP_DIR)/scan_chains.txt: $(TOP_DIR)/7_cts.odb ;

# Static drop of the final layout, the flow's own estimate
TOP_DROP_STEP ?= $(TOP_FINAL_STEP)

drop-top: $(TOP_DIR)/$(TOP_DROP_STEP).odb flow/top/drop.tcl
	$(call layout_step,flow/top/drop.tcl,$(TOP_DIR)/logs/drop.log,$(TOP_LAYOUT_ENV) SIGNOFF_MODE=func \
	  DROP_STEP=$(TOP_DROP_STEP) STAGE_REPORT=build/signoff/$(STAGE)/report.json)
	@cat $(TOP_DIR)/reports/$(TOP_DROP_STEP)/drop.txt
