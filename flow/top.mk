# Block top level

TOP := mau_top
TOP_DIR := build/$(TOP)
TOP_STAMPS := $(TOP_DIR)/stamps
TOP_RTL = $(shell $(PYTHON) flow/common/rtl_files.py $(TOP) rtl)
TOP_SDC ?= constraints/$(TOP).sdc
TOP_SDC_MODE ?= flow
TOP_THREADS ?= 4
TOP_PLACE_DENSITY ?= 0.55

# Hardened stage, from its placed abstract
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

# The top runs beside the stage, on fewer cores
$(TOP_DIR)/%: THREADS = $(TOP_THREADS)
equiv-top equiv-top-placed: THREADS = $(TOP_THREADS)

.PHONY: synth-top floorplan-top scan-top grid-top global-top place-top report-top picture-top \
  equiv-top equiv-top-placed clean-top

# Content stamps
# The macros' views are stamped too, since a new stage abstract changes the
# top's synthesis and floorplan.
$(TOP_STAMPS)/synth: $(TOP_MACRO_LIBS_SS) FORCE
	@$(PYTHON) $(STAMPS_SCRIPT) $@ $(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(TOP_MACRO_LIBS_SS) \
	  --value "env=$(call unquote,$(TOP_SYNTH_ENV))"

$(TOP_STAMPS)/floorplan: $(TOP_DIR)/synth.v $(TOP_STAGE_LEF) FORCE
	@$(PYTHON) $(STAMPS_SCRIPT) $@ $< flow/top/floorplan.tcl $(LAYOUT_COMMON) $(TOP_SDC) \
	  $(TOP_STAGE_LEF) $(MONITOR_LEF) --value "env=$(call unquote,$(TOP_LAYOUT_ENV))"

$(TOP_STAMPS)/scan: $(TOP_DIR)/1_floorplan.odb FORCE
	@$(PYTHON) $(STAMPS_SCRIPT) $@ $< flow/stage/scan_swap.tcl $(LAYOUT_COMMON) \
	  --value "env=$(call unquote,$(TOP_LAYOUT_ENV))"

$(TOP_STAMPS)/grid: $(TOP_DIR)/2_scan.odb FORCE
	@$(PYTHON) $(STAMPS_SCRIPT) $@ $< flow/top/grid.tcl $(LAYOUT_COMMON) \
	  --value "env=$(call unquote,$(TOP_LAYOUT_ENV))"

$(TOP_STAMPS)/global: $(TOP_DIR)/3_grid.odb FORCE
	@$(PYTHON) $(STAMPS_SCRIPT) $@ $< flow/top/place_global.tcl $(LAYOUT_COMMON) $(TOP_SDC) \
	  --value "env=$(call unquote,$(TOP_LAYOUT_ENV))" --value "density=$(TOP_PLACE_DENSITY)"

$(TOP_STAMPS)/detail: $(TOP_DIR)/4_global.odb FORCE
	@$(PYTHON) $(STAMPS_SCRIPT) $@ $< flow/top/place_detail.tcl $(LAYOUT_COMMON) $(TOP_SDC) \
	  --value "env=$(call unquote,$(TOP_LAYOUT_ENV))"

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

$(TOP_DIR)/5_place.odb: $(TOP_STAMPS)/detail
	$(call layout_step,flow/top/place_detail.tcl,$(TOP_DIR)/logs/5_place.log,$(TOP_LAYOUT_ENV))

floorplan-top: $(TOP_DIR)/1_floorplan.odb
scan-top: $(TOP_DIR)/2_scan.odb
grid-top: $(TOP_DIR)/3_grid.odb
global-top: $(TOP_DIR)/4_global.odb
place-top: $(TOP_DIR)/5_place.odb

# Reports of a layout step, timed in the functional mode
$(TOP_DIR)/reports/%/figures.txt: $(TOP_DIR)/%.odb flow/top/report.tcl
	$(call layout_step,flow/top/report.tcl,$(TOP_DIR)/logs/report_$*.log,$(TOP_LAYOUT_ENV) SIGNOFF_MODE=func REPORT_STEP=$*)

report-top: $(TOP_DIR)/reports/5_place/figures.txt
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

equiv-top-placed: $(TOP_DIR)/5_place.v
	$(call equivalence,$(TOP_DIR)/equiv/placed,$(TOP),$(TOP_RTL),$<,$(TOP_DIR)/synth/stages,$(TOP_EQ_LIBS),scan_en)

# Picture of the placed top
picture-top: $(TOP_DIR)/5_place.odb
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(TOP_LEFS)" PICTURE_DEF=$(TOP_DIR)/5_place.def \
	  PICTURE_FILE=$(CURDIR)/doc/images/$(TOP)_placed.png PICTURE_WIDTH=640 \
	  openroad -no_init -no_splash -exit flow/top/picture.tcl > $(TOP_DIR)/logs/picture.log 2>&1

clean-top:
	rm -rf $(TOP_DIR)

# Early sign-off of the top's constraints on its synthesized netlist
signoff-early-top: $(TOP_DIR)/synth.v
	signoff run signoff/$(TOP).toml --early $(TOP_DIR)/synth.v
