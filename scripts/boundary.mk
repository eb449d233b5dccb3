# Own check of the boundary hold split

# Options of the check's script, such as --budget-d 20 or --margin 3
BOUNDARY_HOLD_OPTIONS ?=

.PHONY: boundary-hold

# Clock lateness across the level boundaries against the stage's hold split
boundary-hold:
	$(PYTHON) scripts/boundary_hold.py $(FLAT_ARGS) --stage-sdc $(STAGE_SDC) --scratch $(CHECKS_DIR)/boundary_hold \
	  --report $(REPORTS_DIR)/boundary_hold.txt --excerpt $(REPORTS_DIR)/boundary_hold.rst $(BOUNDARY_HOLD_OPTIONS)
