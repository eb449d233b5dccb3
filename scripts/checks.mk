# Own checks of the hand-off

include tools/checks.mk
-include scripts/gate_checks.mk
-include scripts/power.mk
-include scripts/boundary.mk

CHECKS_DIR := build/checks
REPORTS_DIR := build/reports
CHECKS_JOBS ?= 3

# Sign-off runs and layouts that the checks read
CHECKS_STAGE_RUN ?= build/signoff/$(STAGE)
CHECKS_TOP_RUN ?= build/signoff/$(TOP)
CHECKS_STAGE_DEF ?= $(STAGE_DIR)/final.def
CHECKS_TOP_DEF ?= $(TOP_DIR)/final.def

# Options of each check's script, such as a tighter limit
FLAT_TIMING_OPTIONS ?=
CLOCK_REPORT_OPTIONS ?=
MONITOR_REPORT_OPTIONS ?=
IR_SPLIT_OPTIONS ?=
BOUNDS_OPTIONS ?=
FOURSTATE_OPTIONS ?=
CHECKS_LAYOUT_OPTIONS ?=
TIMING_MODEL_OPTIONS ?=
MONITOR_VIEWS_OPTIONS ?=
PORT_BUDGETS_OPTIONS ?=
LEF_PINS_OPTIONS ?=

FLAT_ARGS = --stage $(CHECKS_STAGE_RUN) --top $(CHECKS_TOP_RUN) --sdc $(TOP_SDC) --jobs $(CHECKS_JOBS)
layout_layers = $(patsubst $(1)=%,%,$(filter $(1)=%,$(TOP_LAYOUT_ENV)))

OWN_CHECKS_EXTRA ?=
OWN_CHECKS := flat-timing clock-report monitor-report ir-split bounds fourstate check-top-layout timing-model monitor-views port-budgets \
  lef-pins boundary-hold $(OWN_CHECKS_EXTRA)

.PHONY: own-checks $(OWN_CHECKS) placed-views

# Flat timing of both levels at every corner, in each mode
flat-timing:
	$(PYTHON) scripts/flat_timing.py $(FLAT_ARGS) --scratch $(CHECKS_DIR)/flat_timing \
	  --report $(REPORTS_DIR)/flat_timing.txt $(FLAT_TIMING_OPTIONS)

# Insertion delay and skew at every corner
clock-report:
	$(PYTHON) scripts/clock_insertion.py $(FLAT_ARGS) --scratch $(CHECKS_DIR)/clock_insertion \
	  --report $(REPORTS_DIR)/clock_insertion.txt --excerpt $(REPORTS_DIR)/clock_insertion.rst $(CLOCK_REPORT_OPTIONS)

# Monitor interface in every mode
monitor-report:
	$(PYTHON) scripts/monitor_interface.py $(FLAT_ARGS) --scratch $(CHECKS_DIR)/monitor_interface \
	  --report $(REPORTS_DIR)/monitor_interface.txt $(MONITOR_REPORT_OPTIONS)

# Static drop of both levels added up
ir-split:
	$(PYTHON) scripts/ir_split.py --stage $(CHECKS_STAGE_RUN)/report.json --top $(CHECKS_TOP_RUN)/report.json \
	  $(IR_SPLIT_OPTIONS)

# Stage and return latency in the bench's runs
bounds:
	$(PYTHON) scripts/bounds.py --simulate '$(SIMULATE_FOURSTATE)' --jobs $(CHECKS_JOBS) \
	  --scratch $(CHECKS_DIR)/bounds $(BOUNDS_OPTIONS)

# Reset from an unknown start
fourstate:
	$(PYTHON) scripts/fourstate.py --simulate '$(SIMULATE_FOURSTATE)' \
	  --simulate-random '$(SIMULATE_RANDOM_START)' --scratch $(CHECKS_DIR)/fourstate \
	  $(FOURSTATE_OPTIONS)

# Floorplan targets of the top, spare cells and scan chains of both levels
# The chain parities are those of release 2.0, because the chip's patterns
# count the inversions along each chain.
CHECKS_STAGE_CHAINS ?= $(dir $(CHECKS_STAGE_DEF))scan_chains.txt
CHECKS_TOP_CHAINS ?= $(dir $(CHECKS_TOP_DEF))scan_chains.txt
CHECKS_STAGE_SPARES ?= $(dir $(CHECKS_STAGE_DEF))reports/spare_map.tsv
CHECKS_TOP_SPARES ?= $(dir $(CHECKS_TOP_DEF))reports/spare_map.tsv

check-top-layout:
	$(PYTHON) scripts/check_top_layout.py $(CHECKS_TOP_DEF) --stage-def $(CHECKS_STAGE_DEF) \
	  $(addprefix --lef ,$(TOP_LEFS) $(BANK_RAM_LEF)) \
	  --signal-layers $(call layout_layers,SIGNAL_LAYERS) --clock-layers $(call layout_layers,CLOCK_LAYERS) \
	  --stage-chains $(CHECKS_STAGE_CHAINS) --top-chains $(CHECKS_TOP_CHAINS) \
	  --stage-spare-map $(CHECKS_STAGE_SPARES) --top-spare-map $(CHECKS_TOP_SPARES) \
	  --stage-parity odd,odd,even --top-parity even,even,even,odd --rtl-dir rtl \
	  $(CHECKS_LAYOUT_OPTIONS)

# Timing views of both levels against their routed netlists, at every corner
# The top's flat run links the stages by their views, as the top's own views do.
timing-model:
	$(PYTHON) scripts/timing_model.py --scratch $(CHECKS_DIR)/timing_model --report $(REPORTS_DIR)/timing_model.txt \
	  --jobs $(CHECKS_JOBS) \
	  --stage-view $(STAGE_DIR)/abstract/$(STAGE)_{corner}.lib --stage-netlist $(STAGE_DIR)/$(STAGE_FINAL_STEP).v \
	  --stage-spef $(STAGE_DIR)/$(STAGE_FINAL_STEP).spef \
	  $(foreach corner,SS TT FF,--stage-libs $(corner) "$(strip $(STAGE_LIBS_$(corner)))") \
	  --top-view $(TOP_DIR)/abstract/$(TOP)_{corner}.lib --top-netlist $(TOP_DIR)/$(TOP_FINAL_STEP).v \
	  --top-spef $(TOP_DIR)/$(TOP_FINAL_STEP).spef \
	  $(foreach corner,SS TT FF,--top-libs $(corner) "$(strip $(TOP_LIBS_$(corner)))") \
	  $(TIMING_MODEL_OPTIONS)

# Monitor views against the data sheet
monitor-views:
	$(PYTHON) scripts/monitor_views.py --lef $(MONITOR_LEF) --liberty-ss $(MONITOR_LIB_SS) \
	  --liberty-tt $(MONITOR_LIB_TT) --liberty-ff $(MONITOR_LIB_FF) \
	  --limits signoff/$(TOP).limits.toml $(MONITOR_VIEWS_OPTIONS)

# Port budgets of both levels against flat timing
port-budgets:
	$(PYTHON) scripts/port_budgets.py $(FLAT_ARGS) --stage-sdc $(STAGE_SDC) \
	  --limits signoff/$(TOP).limits.toml --signoff-settings signoff/$(TOP).toml \
	  --scratch $(CHECKS_DIR)/port_budgets --report $(REPORTS_DIR)/port_budgets.txt \
	  --excerpt $(REPORTS_DIR)/port_budgets.rst $(PORT_BUDGETS_OPTIONS)

# Outline and pins of the hand-off LEF against release 1.0
LEF_PINS_REFERENCE ?= views/1.0/$(TOP).lef

lef-pins:
	$(PYTHON) scripts/lef_pins.py $(HANDOFF_DIR)/$(TOP).lef --reference $(LEF_PINS_REFERENCE) --macro $(TOP) \
	  --report $(REPORTS_DIR)/lef_pins.txt $(LEF_PINS_OPTIONS)

# Every check, each run even when one before it failed
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "own checks: $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks: failed:$$failed"; exit 1; fi; \
	echo "own checks: all passed"

# Netlists and estimated parasitics of the placed levels
# They stand in for the sign-off runs until those exist, with one estimate for
# every corner and no clock tree, so flat timing takes ideal clocks:
# make flat-timing CHECKS_STAGE_RUN=build/checks/placed/mau_stage CHECKS_TOP_RUN=build/checks/placed/mau_top \
#   FLAT_TIMING_OPTIONS=--ideal-clocks
PLACED_VIEWS_ENV = KIT_RC_TCL=$(KIT_RC_TCL) TAP_CELL=TAPCELL_ASAP7_75t_R

placed-views: $(STAGE_DIR)/6_place.odb $(TOP_DIR)/6_place.odb
	@mkdir -p $(CHECKS_DIR)
	PLACED_LEFS="$(STAGE_LEFS)" PLACED_LIBS="$(STAGE_LIBS_SS)" PLACED_DEF=$(STAGE_DIR)/6_place.def \
	  PLACED_OUT=$(CHECKS_DIR)/placed/$(STAGE) $(PLACED_VIEWS_ENV) \
	  openroad -no_init -no_splash -threads 1 -exit scripts/placed_views.tcl > $(CHECKS_DIR)/placed_stage.log 2>&1 \
	  || { tail -20 $(CHECKS_DIR)/placed_stage.log; exit 1; }
	PLACED_LEFS="$(TOP_LEFS)" PLACED_LIBS="$(TOP_LIBS_SS)" PLACED_DEF=$(TOP_DIR)/6_place.def \
	  PLACED_OUT=$(CHECKS_DIR)/placed/$(TOP) $(PLACED_VIEWS_ENV) \
	  openroad -no_init -no_splash -threads 1 -exit scripts/placed_views.tcl > $(CHECKS_DIR)/placed_top.log 2>&1 \
	  || { tail -20 $(CHECKS_DIR)/placed_top.log; exit 1; }
