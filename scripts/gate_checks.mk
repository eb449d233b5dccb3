# Own checks of the SRAM clock gates

# Options of the check's script, such as --must-kill bank_open
GATE_MUTANTS_OPTIONS ?=

.PHONY: gate-mutants

# Mutants of the SRAM clock gates' enables in the bench's runs
gate-mutants:
	$(PYTHON) scripts/gate_mutants.py --simulate '$(SIMULATE_FOURSTATE)' --jobs $(CHECKS_JOBS) \
	  --scratch $(CHECKS_DIR)/gate_mutants --report $(REPORTS_DIR)/gate_mutants.txt $(GATE_MUTANTS_OPTIONS)

# Run with the other own checks
OWN_CHECKS_EXTRA += gate-mutants
