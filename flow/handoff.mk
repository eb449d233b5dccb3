# Hand-off views of the block

HANDOFF_DIR := build/handoff
REPORTS_DIR ?= build/reports
HANDOFF_CORNERS := SS TT FF
TOP_VIEWS_SDC ?= constraints/$(TOP)_views.sdc

# Typical corner of the top's libraries
MONITOR_LIB_TT = views/tv_monitor_tt.lib
TOP_STAGE_LIB_TT ?= $(STAGE_DIR)/abstract/$(STAGE)_TT.lib
TOP_MACRO_LIBS_TT = $(QUEUE_RAM_LIB) $(MONITOR_LIB_TT) $(TOP_STAGE_LIB_TT)
TOP_LIBS_TT = $(call kit_cell_libs,TT,$(KIT_VTS)) $(TOP_MACRO_LIBS_TT)

.PHONY: top-abstract handoff-views update-views handoff

# Timing and layout views of the routed block, one session a corner
# As for the stage, the views come from constraints without port drivers and
# with scan_en free, so that one view holds the arcs of both modes.
TOP_ABSTRACT = $(foreach corner,$(HANDOFF_CORNERS),$(TOP_DIR)/abstract/$(TOP)_$(corner).lib)

$(TOP_DIR)/abstract/$(TOP)_%.lib: $(TOP_DIR)/$(TOP_FINAL_STEP).odb flow/common/abstract.tcl $(LAYOUT_VIEWS_HOOK) \
  $(TOP_VIEWS_SDC) $(TOP_SDC)
	@mkdir -p $(dir $@)
	$(call layout_step,flow/common/abstract.tcl,$(TOP_DIR)/logs/abstract_$*.log,$(TOP_LAYOUT_ENV) SDC_FILE=$(TOP_VIEWS_SDC) \
	  VIEWS_HOOK=$(LAYOUT_VIEWS_HOOK) \
	  ABSTRACT_STEP=$(TOP_FINAL_STEP) ABSTRACT_CORNER=$* LIB_FILES="$(TOP_LIBS_$*)")

$(TOP_DIR)/abstract/$(TOP).lef: $(TOP_DIR)/abstract/$(TOP)_SS.lib ;

top-abstract: $(TOP_ABSTRACT)

# Views as the chip receives them, each with a header that names its source
HANDOFF_VIEWS = $(HANDOFF_DIR)/$(TOP).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)

$(HANDOFF_DIR)/$(TOP)_%.lib: $(TOP_DIR)/abstract/$(TOP)_%.lib flow/common/view_header.py
	@mkdir -p $(dir $@)
	$(PYTHON) flow/common/view_header.py $< $@ --corner $*

$(HANDOFF_DIR)/$(TOP).lef: $(TOP_DIR)/abstract/$(TOP).lef flow/common/view_header.py
	@mkdir -p $(dir $@)
	$(PYTHON) flow/common/view_header.py $< $@

handoff-views: $(HANDOFF_VIEWS)

# Renew the committed copies, which sign-off compares with the built ones
update-views: $(HANDOFF_VIEWS)
	cp $(HANDOFF_VIEWS) views/

# Every hand-off view of the signed-off block
# The parasitics are sign-off's own extraction of each corner, so the whole
# sign-off of both levels must have run. The insertion-delay and monitor
# reports are made here when they are missing.
HANDOFF_STAGE_RUN ?= build/signoff/$(STAGE)
HANDOFF_TOP_RUN ?= build/signoff/$(TOP)
HANDOFF_SDC = constraints/chip/$(TOP)_func.sdc constraints/chip/$(TOP)_shift.sdc
HANDOFF_REPORTS = $(REPORTS_DIR)/clock_insertion.txt $(REPORTS_DIR)/monitor_interface.txt

# A report whose check fails is handed off as it stands, with its verdict in
# it, and the hand-off list gives each report's verdict
# (flow/common/handoff_list.py); make would otherwise delete it with the
# failing recipe.
$(REPORTS_DIR)/clock_insertion.txt:
	$(MAKE) --no-print-directory clock-report || test -s $@

$(REPORTS_DIR)/monitor_interface.txt:
	$(MAKE) --no-print-directory monitor-report || test -s $@

# The scan description gives all sixteen chains of the block from its ports,
# with the stage chains under each stage's instance name, and the spare maps
# give every spare cell of each level with its place.
handoff: $(HANDOFF_VIEWS) $(TOP_DIR)/final.gds $(TOP_DIR)/$(TOP_FINAL_STEP).v $(STAGE_DIR)/$(STAGE_FINAL_STEP).v \
  $(HANDOFF_SDC) $(HANDOFF_REPORTS) $(TOP_DIR)/scan_chains.txt $(STAGE_DIR)/scan_chains.txt flow/top/scan_chains.py
	@mkdir -p $(HANDOFF_DIR)/spef $(HANDOFF_DIR)/sdc $(HANDOFF_DIR)/reports
	$(PYTHON) flow/top/scan_chains.py --top $(TOP_DIR)/scan_chains.txt --stage $(STAGE_DIR)/scan_chains.txt \
	  --rtl rtl/$(TOP).sv --out $(HANDOFF_DIR)/scan_chains.txt
	cp $(TOP_DIR)/reports/spare_map.tsv $(HANDOFF_DIR)/spare_map_$(TOP).tsv
	cp $(STAGE_DIR)/reports/spare_map.tsv $(HANDOFF_DIR)/spare_map_$(STAGE).tsv
	cp $(TOP_DIR)/final.gds $(HANDOFF_DIR)/$(TOP).gds
	cp $(TOP_DIR)/$(TOP_FINAL_STEP).v $(HANDOFF_DIR)/$(TOP).v
	cp $(STAGE_DIR)/$(STAGE_FINAL_STEP).v $(HANDOFF_DIR)/$(STAGE).v
	@for corner in $(HANDOFF_CORNERS); do \
	  for level in $(TOP):$(HANDOFF_TOP_RUN) $(STAGE):$(HANDOFF_STAGE_RUN); do \
	    name=$${level%%:*}; run=$${level#*:}; \
	    test -f $$run/parasitics/$$corner.spef || { echo "handoff: $$run/parasitics/$$corner.spef is missing"; exit 1; }; \
	    cp $$run/parasitics/$$corner.spef $(HANDOFF_DIR)/spef/$${name}_$$corner.spef; \
	  done; \
	done
	cp $(HANDOFF_SDC) $(HANDOFF_DIR)/sdc/
	cp $(HANDOFF_REPORTS) $(HANDOFF_DIR)/reports/
	$(PYTHON) flow/common/handoff_list.py $(HANDOFF_DIR) --gds-log $(TOP_DIR)/logs/final_gds.log
