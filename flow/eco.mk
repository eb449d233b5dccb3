# Read-back ECO on release 1.0

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_PATCHES := $(wildcard eco/*.patch)
ECO_COPIED := rtl tb model tests models
ECO_THEN := config=readback

# The rules that build the ECO stand out of the sub-make that runs the
# release's rules on the ECO's folders.
ifndef ECO_VIEWS

.PHONY: eco-src eco-function eco-cases

# Copy the released sources and apply the patches
$(ECO_STAMPS)/src: FORCE
	@$(PYTHON) $(STAMPS_SCRIPT) $@ $(ECO_PATCHES) flow/eco/design.py design.json designs/$(STAGE).json \
	  $(shell find $(ECO_COPIED) -type f | sort) --value 'then=$(ECO_THEN)'

$(ECO_SRC)/design.json: $(ECO_STAMPS)/src
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(PYTHON) flow/eco/design.py --source $(ECO_SRC) --then $(ECO_THEN) design.json designs/$(STAGE).json

eco-src: $(ECO_SRC)/design.json

# Stage

ECO_STAGE_DIR := $(ECO_DIR)/$(STAGE)
ECO_STAGE_RTL = $(addprefix $(ECO_SRC)/,$(STAGE_RTL))
ECO_STAGE_SYNTH_ENV = $(subst $(STAGE_DIR)/,$(ECO_STAGE_DIR)/,$(subst rtl/,$(ECO_SRC)/rtl/,$(STAGE_SYNTH_ENV)))

.PHONY: eco-synth-stage

# Synthesize the patched RTL with the release's script and settings
$(ECO_STAMPS)/synth-stage: $(ECO_SRC)/design.json FORCE
	@$(PYTHON) $(STAMPS_SCRIPT) $@ $(ECO_STAGE_RTL) $(STAGE_SDC) tools/synth.tcl \
	  --value "env=$(call unquote,$(ECO_STAGE_SYNTH_ENV))"

$(ECO_STAGE_DIR)/synth.v: $(ECO_STAMPS)/synth-stage
	$(call synthesize,$(ECO_STAGE_DIR)/synth,$(ECO_STAGE_SYNTH_ENV))
	@cp $(ECO_STAGE_DIR)/synth/synth.v $@

eco-synth-stage: $(ECO_STAGE_DIR)/synth.v

# Layout steps of the ECO, on the released routed database
ECO_STAGE_START := $(STAGE_DIR)/$(STAGE_FINAL_STEP)
ECO_STAGE_ENV = $(subst LAYOUT_DIR=$(STAGE_DIR),LAYOUT_DIR=$(ECO_STAGE_DIR),$(STAGE_CORNERS_ENV)) \
  LEVEL=stage START_DB=$(ECO_STAGE_START).odb CONES_TCL=$(ECO_STAGE_DIR)/cones.tcl
ECO_CONES_OPTIONS = --hold scan_en=0 --skip 'port/scan_out*'

.PHONY: eco-cones-stage eco-patch-stage

# Find the changed cones against the released netlist
$(ECO_STAMPS)/cones-stage: $(ECO_STAGE_DIR)/synth.v $(ECO_STAGE_START).v FORCE
	@$(PYTHON) $(STAMPS_SCRIPT) $@ $(ECO_STAGE_DIR)/synth.v $(ECO_STAGE_START).v flow/eco/cones.py \
	  --value "libs=$(STAGE_LIBS_SS)" --value "options=$(ECO_CONES_OPTIONS)"

$(ECO_STAGE_DIR)/cones.tcl: $(ECO_STAMPS)/cones-stage
	@mkdir -p $(ECO_STAGE_DIR)/reports
	$(PYTHON) flow/eco/cones.py --layout $(ECO_STAGE_START).v --patched $(ECO_STAGE_DIR)/synth.v \
	  $(foreach lib,$(STAGE_LIBS_SS),--lib $(lib)) $(ECO_CONES_OPTIONS) \
	  --tcl $@ --report $(ECO_STAGE_DIR)/reports/cones.txt

eco-cones-stage: $(ECO_STAGE_DIR)/cones.tcl

# Bring the cones into the layout
$(ECO_STAMPS)/patch-stage: $(ECO_STAGE_DIR)/cones.tcl $(ECO_STAGE_START).odb FORCE
	@$(PYTHON) $(STAMPS_SCRIPT) $@ $(ECO_STAGE_DIR)/cones.tcl $(ECO_STAGE_START).odb flow/eco/patch.tcl \
	  $(STAGE_CORNERS_SCRIPTS) $(LAYOUT_COMMON) $(STAGE_SDC) --value "env=$(call unquote,$(ECO_STAGE_ENV))"

$(ECO_STAGE_DIR)/11_patch.odb: $(ECO_STAMPS)/patch-stage
	$(call layout_step,flow/eco/patch.tcl,$(ECO_STAGE_DIR)/logs/11_patch.log,$(ECO_STAGE_ENV))

eco-patch-stage: $(ECO_STAGE_DIR)/11_patch.odb

.PHONY: eco-route-stage

# Route the patched nets
$(ECO_STAMPS)/route-stage: $(ECO_STAGE_DIR)/11_patch.odb FORCE
	@$(PYTHON) $(STAMPS_SCRIPT) $@ $< flow/eco/route.tcl flow/eco/timing.tcl \
	  $(STAGE_CORNERS_SCRIPTS) $(LAYOUT_COMMON) $(STAGE_SDC) --value "env=$(call unquote,$(ECO_STAGE_ENV))"

$(ECO_STAGE_DIR)/12_route.odb: $(ECO_STAMPS)/route-stage
	$(call layout_step,flow/eco/route.tcl,$(ECO_STAGE_DIR)/logs/12_route.log,$(ECO_STAGE_ENV))

eco-route-stage: $(ECO_STAGE_DIR)/12_route.odb

.PHONY: eco-repair-stage

# Repair, fill and check the routed patch
$(ECO_STAMPS)/repair-stage: $(ECO_STAGE_DIR)/12_route.odb FORCE
	@$(PYTHON) $(STAMPS_SCRIPT) $@ $< $(ECO_STAGE_DIR)/12_route.spef flow/eco/repair.tcl flow/eco/timing.tcl \
	  $(STAGE_CORNERS_SCRIPTS) $(LAYOUT_COMMON) $(STAGE_SDC) --value "env=$(call unquote,$(ECO_STAGE_ENV))"

$(ECO_STAGE_DIR)/13_eco.odb: $(ECO_STAMPS)/repair-stage
	$(call layout_step,flow/eco/repair.tcl,$(ECO_STAGE_DIR)/logs/13_eco.log,$(ECO_STAGE_ENV))

eco-repair-stage: $(ECO_STAGE_DIR)/13_eco.odb

$(ECO_STAGE_DIR)/scan_chains.txt: $(STAGE_DIR)/scan_chains.txt
	cp $< $@

# Views, netlists and checks of the ECO'd stage
# The release's own rules make them, run on the ECO's folder, so that the
# final DEF, GDS, netlist, abstract and layout checks are made as in 1.0.
ECO_FINAL_STEP := 13_eco
ECO_STAGE_MAKE = $(MAKE) --no-print-directory ECO_VIEWS=1 STAGE_DIR=$(ECO_STAGE_DIR) STAGE_FINAL_STEP=$(ECO_FINAL_STEP)

.PHONY: eco-stage eco-scan-sim-stage

eco-stage: $(ECO_STAGE_DIR)/$(ECO_FINAL_STEP).odb $(ECO_STAGE_DIR)/scan_chains.txt
	$(ECO_STAGE_MAKE) gds-stage stage-abstract $(ECO_STAGE_DIR)/$(ECO_FINAL_STEP).v report-stage-final

eco-scan-sim-stage: eco-stage
	$(ECO_STAGE_MAKE) scan-sim-stage

# Top

ECO_TOP_DIR := $(ECO_DIR)/$(TOP)
ECO_TOP_START := $(TOP_DIR)/$(TOP_FINAL_STEP)
ECO_TOP_RTL = $(addprefix $(ECO_SRC)/,$(TOP_RTL))
eco_top_paths = $(subst $(STAGE_DIR)/,$(ECO_STAGE_DIR)/,$(subst $(TOP_DIR)/,$(ECO_TOP_DIR)/,$(1)))
ECO_TOP_SYNTH_ENV = $(call eco_top_paths,$(subst rtl/,$(ECO_SRC)/rtl/,$(TOP_SYNTH_ENV)))
ECO_TOP_ENV = $(call eco_top_paths,$(TOP_CORNERS_ENV)) \
  LEVEL=top START_DB=$(ECO_TOP_START).odb CONES_TCL=$(ECO_TOP_DIR)/cones.tcl
ECO_TOP_LIBS_SS = $(call eco_top_paths,$(TOP_LIBS_SS))
ECO_TOP_SCRIPTS = flow/top/corners.tcl $(LAYOUT_COMMON) $(TOP_SDC) $(call eco_top_paths,$(TOP_MACRO_LIBS_SS) $(TOP_MACRO_LIBS_FF))

.PHONY: eco-synth-top eco-cones-top eco-patch-top eco-route-top eco-repair-top

# The top's own steps run on fewer cores beside the stage
$(ECO_TOP_DIR)/%: THREADS = $(TOP_THREADS)

# Synthesize the patched RTL against the ECO'd stage's views
$(ECO_STAMPS)/synth-top: $(ECO_SRC)/design.json $(ECO_STAGE_DIR)/abstract/$(STAGE)_SS.lib FORCE
	@$(PYTHON) $(STAMPS_SCRIPT) $@ $(ECO_TOP_RTL) $(TOP_SDC) tools/synth.tcl $(ECO_STAGE_DIR)/abstract/$(STAGE)_SS.lib \
	  --value "env=$(call unquote,$(ECO_TOP_SYNTH_ENV))"

$(ECO_TOP_DIR)/synth.v: $(ECO_STAMPS)/synth-top
	$(call synthesize,$(ECO_TOP_DIR)/synth,$(ECO_TOP_SYNTH_ENV))
	@cp $(ECO_TOP_DIR)/synth/synth.v $@

eco-synth-top: $(ECO_TOP_DIR)/synth.v

# Find the changed cones against the released netlist
$(ECO_STAMPS)/cones-top: $(ECO_TOP_DIR)/synth.v $(ECO_TOP_START).v FORCE
	@$(PYTHON) $(STAMPS_SCRIPT) $@ $(ECO_TOP_DIR)/synth.v $(ECO_TOP_START).v flow/eco/cones.py \
	  --value "libs=$(ECO_TOP_LIBS_SS)" --value "options=$(ECO_CONES_OPTIONS)"

$(ECO_TOP_DIR)/cones.tcl: $(ECO_STAMPS)/cones-top
	@mkdir -p $(ECO_TOP_DIR)/reports
	$(PYTHON) flow/eco/cones.py --layout $(ECO_TOP_START).v --patched $(ECO_TOP_DIR)/synth.v \
	  $(foreach lib,$(ECO_TOP_LIBS_SS),--lib $(lib)) $(ECO_CONES_OPTIONS) \
	  --tcl $@ --report $(ECO_TOP_DIR)/reports/cones.txt

eco-cones-top: $(ECO_TOP_DIR)/cones.tcl

# Bring the cones into the layout, route, repair and fill
$(ECO_STAMPS)/patch-top: $(ECO_TOP_DIR)/cones.tcl $(ECO_TOP_START).odb FORCE
	@$(PYTHON) $(STAMPS_SCRIPT) $@ $(ECO_TOP_DIR)/cones.tcl $(ECO_TOP_START).odb flow/eco/patch.tcl \
	  $(ECO_TOP_SCRIPTS) --value "env=$(call unquote,$(ECO_TOP_ENV))"

$(ECO_TOP_DIR)/11_patch.odb: $(ECO_STAMPS)/patch-top
	$(call layout_step,flow/eco/patch.tcl,$(ECO_TOP_DIR)/logs/11_patch.log,$(ECO_TOP_ENV))

$(ECO_STAMPS)/route-top: $(ECO_TOP_DIR)/11_patch.odb FORCE
	@$(PYTHON) $(STAMPS_SCRIPT) $@ $< flow/eco/route.tcl flow/eco/timing.tcl \
	  $(ECO_TOP_SCRIPTS) --value "env=$(call unquote,$(ECO_TOP_ENV))"

$(ECO_TOP_DIR)/12_route.odb: $(ECO_STAMPS)/route-top
	$(call layout_step,flow/eco/route.tcl,$(ECO_TOP_DIR)/logs/12_route.log,$(ECO_TOP_ENV))

$(ECO_STAMPS)/repair-top: $(ECO_TOP_DIR)/12_route.odb FORCE
	@$(PYTHON) $(STAMPS_SCRIPT) $@ $< $(ECO_TOP_DIR)/12_route.spef flow/eco/repair.tcl flow/eco/timing.tcl \
	  $(ECO_TOP_SCRIPTS) --value "env=$(call unquote,$(ECO_TOP_ENV))"

$(ECO_TOP_DIR)/13_eco.odb: $(ECO_STAMPS)/repair-top
	$(call layout_step,flow/eco/repair.tcl,$(ECO_TOP_DIR)/logs/13_eco.log,$(ECO_TOP_ENV))

eco-patch-top: $(ECO_TOP_DIR)/11_patch.odb
eco-route-top: $(ECO_TOP_DIR)/12_route.odb
eco-repair-top: $(ECO_TOP_DIR)/13_eco.odb

$(ECO_TOP_DIR)/scan_chains.txt: $(TOP_DIR)/scan_chains.txt
	cp $< $@

endif
