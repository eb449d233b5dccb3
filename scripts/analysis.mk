# Analyses of the signed-off layouts

ANALYSIS_DIR := build/analysis
ANALYSIS_REPORTS_DIR := build/reports

# Sign-off runs and layouts that the analyses read
ANALYSIS_STAGE_RUN ?= build/signoff/mau_stage
ANALYSIS_TOP_RUN ?= build/signoff/mau_top
ANALYSIS_STAGE_DEF ?= build/mau_stage/final.def
ANALYSIS_TOP_DEF ?= build/mau_top/final.def

POWER_BREAKDOWN_OPTIONS ?=

.PHONY: analysis-power

# Block power by level, group and SRAM group
analysis-power:
	$(PYTHON) scripts/analysis/power_breakdown.py --stage-run $(ANALYSIS_STAGE_RUN) --top-run $(ANALYSIS_TOP_RUN) \
	  --stage-def $(ANALYSIS_STAGE_DEF) --top-def $(ANALYSIS_TOP_DEF) --scratch $(ANALYSIS_DIR)/power_breakdown \
	  --report $(ANALYSIS_REPORTS_DIR)/power_breakdown.txt $(POWER_BREAKDOWN_OPTIONS)

.PHONY: analysis-gate-slack

# Clock-gating slack of the SRAM gates' enables, flat at SS and FF
analysis-gate-slack:
	$(PYTHON) scripts/analysis/gate_slack.py --stage $(ANALYSIS_STAGE_RUN) --top $(ANALYSIS_TOP_RUN) --sdc $(TOP_SDC) \
	  --jobs 2 --scratch $(ANALYSIS_DIR)/gate_slack --report $(ANALYSIS_REPORTS_DIR)/gate_slack.txt

# Scan chains of the layouts, and an earlier release to set beside them
# The reference is a folder with mau_stage/ and mau_top/ as the flow leaves them (build/v20).
ANALYSIS_STAGE_CHAINS ?= $(STAGE_DIR)/scan_chains.txt
ANALYSIS_TOP_CHAINS ?= $(TOP_DIR)/scan_chains.txt
DELAY_CELLS_REFERENCE ?=
DELAY_CELLS_OPTIONS ?=

# $(1) level, $(2) DEF, $(3) scan chains, $(4) LEF files
delay_cells = $(PYTHON) scripts/delay_cells.py --def $(2) --chains $(3) $(addprefix --lef ,$(4)) \
  $(if $(DELAY_CELLS_REFERENCE),--reference-def $(DELAY_CELLS_REFERENCE)/$(1)/final.def \
  --reference-chains $(DELAY_CELLS_REFERENCE)/$(1)/scan_chains.txt) \
  --report $(ANALYSIS_DIR)/delay_cells/$(1).txt --excerpt $(ANALYSIS_DIR)/delay_cells/$(1).rst $(DELAY_CELLS_OPTIONS)

.PHONY: analysis-delay-cells

# Delay cells by class and scan steps by clock leaf, at both levels
# The top runs even when the stage fails its check, so that both reports are written.
analysis-delay-cells:
	@mkdir -p $(ANALYSIS_DIR)/delay_cells $(ANALYSIS_REPORTS_DIR)
	@rm -f $(foreach level,$(STAGE) $(TOP),$(ANALYSIS_DIR)/delay_cells/$(level).txt $(ANALYSIS_DIR)/delay_cells/$(level).rst)
	@status=0; \
	$(call delay_cells,$(STAGE),$(ANALYSIS_STAGE_DEF),$(ANALYSIS_STAGE_CHAINS),$(STAGE_LEFS)) || status=1; \
	$(call delay_cells,$(TOP),$(ANALYSIS_TOP_DEF),$(ANALYSIS_TOP_CHAINS),$(TOP_LEFS)) || status=1; \
	for kind in txt rst; do \
	  for level in $(STAGE) $(TOP); do \
	    if [ -f $(ANALYSIS_DIR)/delay_cells/$$level.$$kind ]; then cat $(ANALYSIS_DIR)/delay_cells/$$level.$$kind; echo; fi; \
	  done > $(ANALYSIS_REPORTS_DIR)/delay_cells.$$kind; \
	done; \
	echo "delay cells: $(ANALYSIS_REPORTS_DIR)/delay_cells.txt, $(ANALYSIS_REPORTS_DIR)/delay_cells.rst"; \
	exit $$status
