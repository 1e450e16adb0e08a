# Synthesis, layout and equivalence tools

# Commands
SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL := eqcheck

# Synthesis runs one script, reading its settings from the environment
SYNTH_SCRIPT := tools/synth.tcl
SYNTH := $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# Layout runs one Tcl script per stage
LAYOUT := $(LAYOUT_TOOL) -exit -no_init -threads $(NUM_THREADS)

# Versions, for the run records
.PHONY: tool-versions
tool-versions:
	@$(SYNTH_TOOL) --version
	@$(LAYOUT_TOOL) --version
	@$(EQUIV_TOOL) --version

# Equivalence of the last netlist of the flow against the RTL
EQUIV_DIR = $(BUILD)/eqcheck
EQUIV_BUDGET_S := 1800
EQUIV_CHECK := tools/eqcheck.sh
export EQUIV_DIR EQUIV_BUDGET_S

# Fail early where a tool is missing
.PHONY: check-tools
check-tools:
	@for tool in $(SYNTH_TOOL) $(LAYOUT_TOOL) $(EQUIV_TOOL) poppy; do \
	  command -v $$tool > /dev/null && echo "found $$tool" || { echo "MISSING $$tool"; exit 1; }; \
	done
