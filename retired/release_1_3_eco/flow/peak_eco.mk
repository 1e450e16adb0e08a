# Release 1.3: PEAK_BACKLOG as a functional ECO on the routed release 1.2

PEAK_DIR := $(BUILD)/peak_eco
PEAK_SRC := $(PEAK_DIR)/src
PEAK_SYNTH_DIR := $(PEAK_DIR)/synth
PEAK_NETLIST := $(PEAK_SYNTH_DIR)/$(DESIGN).v
PEAK_CONES := $(PEAK_DIR)/cones.tcl
PEAK_FINAL_DIR := $(PEAK_DIR)/final
PEAK_FINAL_FILES := $(addprefix $(PEAK_FINAL_DIR)/$(DESIGN),.odb .def .v .spef _func.sdc _shift.sdc)
PEAK_GDS := $(PEAK_FINAL_DIR)/$(DESIGN).gds
PEAK_CONFIG := signoff/$(DESIGN)_eco.toml
PEAK_PATCHES := eco/rtl.patch eco/bench.patch
PEAK_COPIED := design.json $(RTL_FILES) rtl/models/*.sv $(wildcard tb/*.sv tb/*.svh tb/*.sh tb/cells/*.sv) model/lsf_ref_pkg.sv
PEAK_RTL = $(addprefix $(PEAK_SRC)/,$(RTL_FILES))

.PHONY: eco-sources eco-synth eco-layout eco-gds eco-bench eco-bench-signoff eco-signoff

eco-sources: $(PEAK_SRC)/applied
eco-synth: $(PEAK_NETLIST)
eco-layout: $(PEAK_FINAL_DIR)/$(DESIGN).def
eco-gds: $(PEAK_GDS)

# Copy the sources and apply the patches. The sign-off configuration reads
# a design file whose paths lead into the copy.
$(PEAK_SRC).sha: FORCE
	$(call stamp,$(PEAK_PATCHES) $(PEAK_COPIED),)

$(PEAK_SRC)/applied: $(PEAK_SRC).sha
	@rm -rf $(PEAK_SRC) && mkdir -p $(PEAK_SRC)
	@cp --parents -r $(PEAK_COPIED) $(PEAK_SRC)/
	@for patch in $(PEAK_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -s -p1 -d $(PEAK_SRC) < $$patch || { echo "eco: FAILED, $$patch does not apply"; exit 1; }; \
	done
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2] + "/"; \
	  d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
	  d["bench"]["inc"] = [p + f for f in d["bench"]["inc"]]; d["model"] = p + d["model"]; \
	  json.dump(d, open(sys.argv[3], "w"), indent=2)' $(PEAK_SRC)/design.json $(PEAK_SRC) $(PEAK_DIR)/design.json
	@touch $@
	@echo "eco: sources patched in $(PEAK_SRC)"

# Synthesis of the patched RTL
$(PEAK_SYNTH_DIR)/inputs.sha: $(PEAK_SRC)/applied FORCE
	$(call stamp,$(PEAK_RTL) constraints/func.sdc $(SYNTH_SCRIPT) flow/platform.mk,$(KIT_FILES))

$(PEAK_NETLIST): $(PEAK_SYNTH_DIR)/inputs.sha
	$(call step,eco synth,$(PEAK_SYNTH_DIR)/synth.log,SYNTH_DIR=$(PEAK_SYNTH_DIR) RTL_FILES="$(PEAK_RTL)" \
	  SDC_FILE=constraints/func.sdc $(SYNTH))

# Fan-in cones of the new and changed registers
$(PEAK_CONES): $(PEAK_NETLIST) $(FINAL_DIR)/$(DESIGN).v eco/changed_registers.txt scripts/eco_cones.py
	python3 scripts/eco_cones.py --new $(PEAK_NETLIST) --start $(FINAL_DIR)/$(DESIGN).v \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) --changed eco/changed_registers.txt --out $@

# The ECO on the final layout of release 1.2
$(PEAK_FINAL_DIR)/inputs.sha: $(PEAK_CONES) $(FINAL_DIR)/$(DESIGN).odb FORCE
	$(call stamp,$(PEAK_CONES) $(FINAL_DIR)/$(DESIGN).odb $(BACKEND_COMMON) flow/peak_eco.tcl,$(BACKEND_KIT))

$(PEAK_FINAL_FILES) &: $(PEAK_FINAL_DIR)/inputs.sha
	$(call step,eco,$(@D)/peak_eco.log,STAGE_DIR=$(@D) STAGE_INPUT=$(FINAL_DIR)/$(DESIGN).odb \
	  ECO_CONES=$(PEAK_CONES) $(LAYOUT) flow/peak_eco.tcl)

$(PEAK_GDS): $(PEAK_FINAL_DIR)/$(DESIGN).def flow/merge_gds.py $(CELL_GDS)
	$(call step,gds,$(PEAK_FINAL_DIR)/gds.log,PLATFORM_DIR=$(PLATFORM_DIR) CELL_GDS="$(CELL_GDS)" \
	  $(PYTHON_EXE) flow/merge_gds.py $< $@)

# The patched bench on the patched RTL, and the ECO's lock, design and bench
# groups
eco-bench: $(PEAK_SRC)/applied
	cd $(PEAK_SRC) && BUILD=$(abspath $(PEAK_DIR))/tb bash tb/run_bench.sh

ECO_BENCH_CHECKS ?= $(BENCH_CHECKS)
eco-bench-signoff: $(PEAK_SRC)/applied
	signoff run $(PEAK_CONFIG) -j $(NUM_THREADS) --only $(ECO_BENCH_CHECKS) --out $(PEAK_DIR)/signoff_bench
