# Power checks ahead of layout

SRAM_ACTIVITY_OPTIONS ?=

.PHONY: sram-activity

# SRAM clock gate activity in the workload run
sram-activity:
	$(PYTHON) scripts/sram_activity.py --simulate '$(SIMULATE_FOURSTATE)' \
	  --scratch $(CHECKS_DIR)/sram_activity $(SRAM_ACTIVITY_OPTIONS)
