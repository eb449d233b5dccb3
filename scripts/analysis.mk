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
