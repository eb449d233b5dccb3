# Tools of the flow

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy

TOOLS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

# Settings of the layout tool that the flow's scripts source where given
LAYOUT_ESTIMATES_HOOK := $(TOOLS_DIR)layout_estimates.tcl
LAYOUT_VIEWS_HOOK := $(TOOLS_DIR)layout_views.tcl

# A layout session of one thread for the analysis scripts, which add the script
LAYOUT_SESSION = $(LAYPNR) -exit -no_init -no_splash -threads 1

# Synthesis
# $(1) output folder, $(2) environment of the run (SYNTH_* settings)
define synthesize
	@mkdir -p $(1)
	@echo "synthesis: $(1)"
	@env $(2) $(GATESYN) --run-record $(1)/synth.run.json $(TOOLS_DIR)synth.tcl \
	  > $(1)/synth.log 2>&1 || { tail -25 $(1)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(1)/synth.log
endef

# One layout step
# $(1) script, $(2) log, $(3) environment of the step
define layout_step
	@mkdir -p $(dir $(2))
	@echo "layout: $(1)"
	@env $(3) $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null \
	  || { tail -25 $(2); exit 1; }
endef

# Equivalence of a netlist with its RTL
# $(1) work folder, $(2) top, $(3) RTL sources, $(4) netlist, $(5) hints folder of synthesis,
# $(6) Liberty files, $(7) ports held at 0, $(8) output ports taken off both sides
# The checker refuses inputs in its own folder and paths through links, so it
# runs in the real folder with its inputs one folder below.
define equivalence
	@echo "equivalence: $(4)"
	@rm -rf $(1) && mkdir -p $(1)/in
	@$(GATESYN) ref --top $(2) $(foreach lib,$(6),--lib $(lib)) $(foreach port,$(8),--remove-port $(port)) -o $(1)/in/ref.v \
	  --findings $(1)/in/findings.txt $(3) > $(1)/ref.log 2>&1 || { tail -25 $(1)/ref.log; exit 1; }
	@$(if $(strip $(8)),$(PYTHON) flow/common/drop_ports.py $(4) $(1)/in/net.v --top $(2) $(foreach port,$(8),--port $(port)),cp $(4) $(1)/in/net.v)
	@cp -r $(5) $(1)/in/hints
	@$(PYTHON) $(TOOLS_DIR)eqcheck_job.py --top $(2) --findings $(1)/in/findings.txt \
	  --hold "$(7)" --threads $(THREADS) $(6) > $(1)/job.yaml
	@cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; grep -h "Verdict" eqcheck.log || tail -5 eqcheck.log; echo "equivalence: exit $$status"; exit $$status
endef

# Simulation of a testbench and netlist in four states
# $(1) folder with files.f, $(2) testbench top
# Timing checks and paths of the cell models are off, so the netlist runs
# with the unit delays of its models alone.
define simulate
	@echo "simulation: $(1)"
	@$(POPPY) sim -f $(1)/files.f --top $(2) -nospecify --threads $(THREADS) > $(1)/sim.log 2>&1; \
	  status=$$?; grep "scan_shift\|rror" $(1)/sim.log | head -20; echo "simulation: exit $$status"; exit $$status
endef

# Check that every tool of the flow is installed
.PHONY: tools-check
tools-check:
	@for tool in $(GATESYN) $(LAYPNR) $(EQCHECK) $(POPPY) signoff verilator openroad patch $(PYTHON); do \
	  command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	  echo "tools: $$tool found"; \
	done
