# Line-spill FIFO engine

SHELL := bash
DESIGN := line_spill_fifo
BUILD ?= build
NUM_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk
include flow/platform.mk

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
.DEFAULT_GOAL := ci-flow

# Stage folders and results
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
FLOORPLAN_DIR := $(BUILD)/floorplan
GLOBAL_PLACE_DIR := $(BUILD)/global_place
PLACE_DIR := $(BUILD)/place
CI_DIR := $(BUILD)/ci
EQUIV_NETLIST := $(GLOBAL_PLACE_DIR)/$(DESIGN).v
PICTURE := runs/$(DESIGN)_placed.png

export DESIGN NUM_THREADS RTL_FILES SYNTH_DIR EQUIV_NETLIST

# Inputs of each stage beside the result of the one before
KIT_FILES := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(SLOW_LIBS)
LAYOUT_COMMON := constraints/func.sdc flow/settings.tcl flow/load.tcl flow/platform.mk
SYNTH_INPUTS := $(RTL_FILES) constraints/func.sdc $(SYNTH_SCRIPT) flow/platform.mk
FLOORPLAN_INPUTS := $(SYNTH_NETLIST) $(LAYOUT_COMMON) flow/floorplan.tcl flow/scan_swap.tcl flow/power_grid.tcl
GLOBAL_PLACE_INPUTS := $(FLOORPLAN_DIR)/$(DESIGN).odb $(LAYOUT_COMMON) flow/global_place.tcl flow/scan_stitch.tcl
PLACE_INPUTS := $(GLOBAL_PLACE_DIR)/$(DESIGN).odb $(LAYOUT_COMMON) flow/detail_place.tcl
CI_INPUTS := $(GLOBAL_PLACE_DIR)/$(DESIGN).odb $(LAYOUT_COMMON) constraints/shift.sdc flow/ci_checks.tcl
EQUIV_INPUTS := $(EQUIV_NETLIST) $(SYNTH_NETLIST) $(RTL_FILES) $(EQUIV_CHECK)

.PHONY: synth floorplan global-place place ci-flow equiv picture check-floorplan \
  check-floorplan-bad early bench-signoff ci FORCE

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DIR)/$(DESIGN).def
global-place: $(GLOBAL_PLACE_DIR)/$(DESIGN).def
place: $(PLACE_DIR)/$(DESIGN).def
ci-flow: $(CI_DIR)/passed
equiv: $(EQUIV_DIR)/passed
picture: $(PICTURE)

# Stamp the inputs of a stage by content. The stamp changes, and the stage
# runs again, only when the text of an input or a setting changes.
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(1) && echo '$(2)'; } > $$new \
	  && if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# Run one step with its log, and print the flow's own progress lines
define step
	@echo "$(1): started, log in $(2)"
	@start=$$SECONDS; $(3) > $(2) 2>&1 \
	  || { tail -30 $(2); echo "$(1): FAILED, see $(2)"; exit 1; }; \
	  grep -E '^(synth|floorplan|scan swap|scan stitch|global place|detailed place|ci check|check floorplan|clock tree|route|eco|finish|views|gds):' $(2) || true; \
	  echo "$(1): done in $$((SECONDS - start)) s"
endef

# Synthesis
$(SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(KIT_FILES))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	$(call step,synth,$(SYNTH_DIR)/synth.log,SDC_FILE=constraints/func.sdc $(SYNTH))

# Floorplan, scan swap, taps and power grid
$(FLOORPLAN_DIR)/inputs.sha: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(KIT_FILES))

$(FLOORPLAN_DIR)/$(DESIGN).odb $(FLOORPLAN_DIR)/$(DESIGN).def &: $(FLOORPLAN_DIR)/inputs.sha
	$(call step,floorplan,$(@D)/floorplan.log,STAGE_DIR=$(@D) NETLIST=$(SYNTH_NETLIST) $(LAYOUT) flow/floorplan.tcl)

# Global placement and scan stitch
$(GLOBAL_PLACE_DIR)/inputs.sha: $(FLOORPLAN_DIR)/$(DESIGN).odb FORCE
	$(call stamp,$(GLOBAL_PLACE_INPUTS),$(KIT_FILES))

$(GLOBAL_PLACE_DIR)/$(DESIGN).odb $(GLOBAL_PLACE_DIR)/$(DESIGN).def $(EQUIV_NETLIST) &: $(GLOBAL_PLACE_DIR)/inputs.sha
	$(call step,global place,$(@D)/global_place.log,STAGE_DIR=$(@D) STAGE_INPUT=$(FLOORPLAN_DIR)/$(DESIGN).odb $(LAYOUT) flow/global_place.tcl)

# Detailed placement and timing repair
$(PLACE_DIR)/inputs.sha: $(GLOBAL_PLACE_DIR)/$(DESIGN).odb FORCE
	$(call stamp,$(PLACE_INPUTS),$(KIT_FILES))

$(PLACE_DIR)/$(DESIGN).odb $(PLACE_DIR)/$(DESIGN).def &: $(PLACE_DIR)/inputs.sha
	$(call step,detailed place,$(@D)/detail_place.log,STAGE_DIR=$(@D) STAGE_INPUT=$(GLOBAL_PLACE_DIR)/$(DESIGN).odb $(LAYOUT) flow/detail_place.tcl)

# Clock trees, routing, ECO and hand-off views. These stages time both
# modes at both corners, so the fast Liberty is an input too.
CTS_DIR := $(BUILD)/cts
ROUTE_DIR := $(BUILD)/route
FINAL_DIR := $(BUILD)/final
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
BACKEND_KIT := $(KIT_FILES) $(FAST_LIBS) $(RCX_RULES)
BACKEND_COMMON := $(LAYOUT_COMMON) constraints/shift.sdc
export RCX_RULES

ECO_DIR := $(BUILD)/eco
VIEWS_DIR := $(BUILD)/views
FINAL_FILES := $(addprefix $(FINAL_DIR)/$(DESIGN),.odb .def .v .spef _func.sdc _shift.sdc)
VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(DESIGN),.lef _slow.lib _fast.lib)
GDS := $(FINAL_DIR)/$(DESIGN).gds
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PYTHON_EXE ?= python3

.PHONY: cts route eco final views gds signoff routed-picture

cts: $(CTS_DIR)/$(DESIGN).def
route: $(ROUTE_DIR)/$(DESIGN).def
eco: $(ECO_DIR)/$(DESIGN).def
final: $(FINAL_DIR)/$(DESIGN).def
views: $(VIEW_FILES)
gds: $(GDS)

# Clock trees and timing repair
$(CTS_DIR)/inputs.sha: $(PLACE_DIR)/$(DESIGN).odb FORCE
	$(call stamp,$(PLACE_DIR)/$(DESIGN).odb $(BACKEND_COMMON) flow/cts.tcl,$(BACKEND_KIT))

$(CTS_DIR)/$(DESIGN).odb $(CTS_DIR)/$(DESIGN).def &: $(CTS_DIR)/inputs.sha
	$(call step,clock tree,$(@D)/cts.log,STAGE_DIR=$(@D) STAGE_INPUT=$(PLACE_DIR)/$(DESIGN).odb $(LAYOUT) flow/cts.tcl)

# Global and detailed routing
$(ROUTE_DIR)/inputs.sha: $(CTS_DIR)/$(DESIGN).odb FORCE
	$(call stamp,$(CTS_DIR)/$(DESIGN).odb $(BACKEND_COMMON) flow/route.tcl,$(BACKEND_KIT))

$(ROUTE_DIR)/$(DESIGN).odb $(ROUTE_DIR)/$(DESIGN).def $(ROUTE_DIR)/$(DESIGN).spef &: $(ROUTE_DIR)/inputs.sha
	$(call step,route,$(@D)/route.log,STAGE_DIR=$(@D) STAGE_INPUT=$(CTS_DIR)/$(DESIGN).odb $(LAYOUT) flow/route.tcl)

# Timing ECO on the routed design, where violations remain
$(ECO_DIR)/inputs.sha: $(ROUTE_DIR)/$(DESIGN).odb FORCE
	$(call stamp,$(ROUTE_DIR)/$(DESIGN).odb $(BACKEND_COMMON) flow/eco.tcl,$(BACKEND_KIT))

$(ECO_DIR)/$(DESIGN).odb $(ECO_DIR)/$(DESIGN).def &: $(ECO_DIR)/inputs.sha
	$(call step,eco,$(@D)/eco.log,STAGE_DIR=$(@D) STAGE_INPUT=$(ROUTE_DIR)/$(DESIGN).odb $(LAYOUT) flow/eco.tcl)

# Final layout, netlist, parasitics and constraints of both modes
$(FINAL_DIR)/inputs.sha: $(ECO_DIR)/$(DESIGN).odb FORCE
	$(call stamp,$(ECO_DIR)/$(DESIGN).odb $(BACKEND_COMMON) flow/finish.tcl,$(BACKEND_KIT))

$(FINAL_FILES) &: $(FINAL_DIR)/inputs.sha
	$(call step,finish,$(@D)/finish.log,STAGE_DIR=$(@D) STAGE_INPUT=$(ECO_DIR)/$(DESIGN).odb $(LAYOUT) flow/finish.tcl)

# GDS of the final layout with the kit's cells
$(GDS): $(FINAL_DIR)/$(DESIGN).def flow/merge_gds.py $(CELL_GDS)
	$(call step,gds,$(FINAL_DIR)/gds.log,PLATFORM_DIR=$(PLATFORM_DIR) CELL_GDS="$(CELL_GDS)" \
	  $(PYTHON_EXE) flow/merge_gds.py $< $@)

# Abstract and timing models of the final layout, one session for each
# corner
$(VIEW_FILES) &: $(FINAL_DIR)/$(DESIGN).odb $(FINAL_DIR)/$(DESIGN).spef constraints/func.sdc flow/views.tcl
	@mkdir -p $(VIEWS_DIR)
	$(call step,views slow,$(VIEWS_DIR)/slow.log,CORNER=slow STAGE_DIR=$(VIEWS_DIR) STAGE_INPUT=$(FINAL_DIR) $(LAYOUT) flow/views.tcl)
	$(call step,views fast,$(VIEWS_DIR)/fast.log,CORNER=fast STAGE_DIR=$(VIEWS_DIR) STAGE_INPUT=$(FINAL_DIR) $(LAYOUT) flow/views.tcl)

# Sign-off of the final layout, followed by the project's own checks on it.
# Every check runs, and the target fails if any of them failed.
SIGNOFF_JOBS ?= $(NUM_THREADS)
SIGNOFF_FLAGS ?=
OWN_CHECKS := check-floorplan scan-shift xprop clock-report

signoff: $(GDS)
	@mkdir -p $(CI_DIR)
	@status=0; \
	  signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	  $(MAKE) --no-print-directory -k $(OWN_CHECKS) \
	    CHECKED_DEF=$(FINAL_DIR)/$(DESIGN).def SCAN_NETLIST=$(FINAL_DIR)/$(DESIGN).v \
	    REPORT_DEF=$(FINAL_DIR)/$(DESIGN).def REPORT_SPEF=$(FINAL_DIR)/$(DESIGN).spef || status=1; \
	  exit $$status

# Standard-cell area of the floorplan by unit and cell class, and the
# registers of the RTL by unit with their enables and resets
AREA_DIR := $(BUILD)/area
.PHONY: area-breakdown
area-breakdown: $(FLOORPLAN_DIR)/$(DESIGN).def
	@mkdir -p $(AREA_DIR)
	@set -o pipefail; python3 scripts/area_breakdown.py --def $< --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --json $(AREA_DIR)/breakdown.json | tee $(AREA_DIR)/breakdown.txt
	@yosys -q -l $(AREA_DIR)/rtl_flops.log -p "read_slang $(RTL_FILES) $(MACRO_MODELS) tb/cells/ICGx1_ASAP7_75t_R.sv \
	  --top $(DESIGN); hierarchy -top $(DESIGN); proc; flatten; \
	  opt_clean; memory; opt_clean; opt_dff -nodffe -nosdff; opt_dff; opt_clean; tee -q -o $(AREA_DIR)/rtl_flops.txt dump t:\$$*dff*"
	@set -o pipefail; python3 scripts/rtl_registers.py $(AREA_DIR)/rtl_flops.txt $(AREA_DIR)/rtl_groups.txt \
	  | tee $(AREA_DIR)/rtl_registers.txt

# Constraints, macros and supplies of the global placement, in both modes
$(CI_DIR)/inputs.sha: $(GLOBAL_PLACE_DIR)/$(DESIGN).odb FORCE
	$(call stamp,$(CI_INPUTS),$(KIT_FILES))

$(CI_DIR)/passed: $(CI_DIR)/inputs.sha
	$(call step,ci check func,$(@D)/func.log,MODE=func STAGE_DIR=$(@D) STAGE_INPUT=$(GLOBAL_PLACE_DIR)/$(DESIGN).odb $(LAYOUT) flow/ci_checks.tcl)
	$(call step,ci check shift,$(@D)/shift.log,MODE=shift STAGE_DIR=$(@D) STAGE_INPUT=$(GLOBAL_PLACE_DIR)/$(DESIGN).odb $(LAYOUT) flow/ci_checks.tcl)
	@touch $@

# Equivalence of the last netlist of the flow with the RTL
$(EQUIV_DIR).sha: $(EQUIV_NETLIST) FORCE
	$(call stamp,$(EQUIV_INPUTS),$(SLOW_LIBS))

$(EQUIV_DIR)/passed: $(EQUIV_DIR).sha
	@$(EQUIV_CHECK)
	@touch $@

# Layout picture
$(PICTURE): $(PLACE_DIR)/$(DESIGN).def flow/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE=$@ openroad -no_init -no_splash -exit flow/picture.tcl
	@echo "picture: wrote $@"

# Picture of the routed layout
ROUTED_PICTURE := runs/$(DESIGN)_routed.png
routed-picture: $(ROUTED_PICTURE)

# Picture of the final placement with the units in colours
UNIT_PICTURE := runs/$(DESIGN).png
.PHONY: unit-picture
unit-picture: $(UNIT_PICTURE)

$(UNIT_PICTURE): $(FINAL_DIR)/$(DESIGN).def scripts/unit_picture.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/unit_picture.py --def $< --lef $(CELL_LEFS) $(MACRO_LEFS) --out $@

$(ROUTED_PICTURE): $(ROUTE_DIR)/$(DESIGN).def flow/routed_picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE=$@ openroad -no_init -no_splash -exit flow/routed_picture.tcl
	@echo "picture: wrote $@"

# Floorplan and scan targets of the placed design
CHECKED_DEF ?= $(PLACE_DIR)/$(DESIGN).def
check-floorplan: $(FLOORPLAN_DIR)/$(DESIGN).def $(CHECKED_DEF)
	@mkdir -p $(CI_DIR)
	$(call step,check floorplan,$(CI_DIR)/check_floorplan.log,FLOORPLAN_DEF=$(FLOORPLAN_DIR)/$(DESIGN).def PLACED_DEF=$(CHECKED_DEF) $(LAYOUT) scripts/check_floorplan.tcl)

# The floorplan check must fail on its own bad case and on a missing input
BAD_CASE := tests/cases/floorplan_bad
check-floorplan-bad:
	@mkdir -p $(CI_DIR)
	@echo "check floorplan: bad case $(BAD_CASE), expected to fail"
	@! FLOORPLAN_DEF=$(BAD_CASE)/$(DESIGN).def PLACED_DEF=$(BAD_CASE)/$(DESIGN).def \
	  $(LAYOUT) scripts/check_floorplan.tcl > $(CI_DIR)/check_floorplan_bad.log 2>&1
	@grep -o "FAIL [a-z -]*" $(CI_DIR)/check_floorplan_bad.log | sort -u | diff - $(BAD_CASE)/expected.txt
	@echo "check floorplan: bad case failed as expected"
	@! FLOORPLAN_DEF=$(BAD_CASE)/missing.def PLACED_DEF=$(BAD_CASE)/$(DESIGN).def \
	  $(LAYOUT) scripts/check_floorplan.tcl > $(CI_DIR)/check_floorplan_missing.log 2>&1
	@grep -q "FAIL input" $(CI_DIR)/check_floorplan_missing.log
	@echo "check floorplan: a missing input fails too"

# Constraints and taps by sign-off, on the global placement
early: $(GLOBAL_PLACE_DIR)/$(DESIGN).def
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_THREADS) --early $<

# Sign-off's lock, design and bench groups. The goals need the layout's
# figures (the locked die area among them), so make signoff judges them.
BENCH_CHECKS ?= lock,design,bench,coverage,mutants
bench-signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_THREADS) --only $(BENCH_CHECKS) --out $(BUILD)/signoff/bench

# Unit testbenches
UNIT_TESTS := $(wildcard tests/unit/run_*.sh)
.PHONY: unit
unit:
	@mkdir -p $(BUILD)/unit
	@for test in $(UNIT_TESTS); do \
	  echo "unit: $$test started"; \
	  ( BUILD_DIR=$(BUILD)/unit LSF_BUILD=$(BUILD)/unit bash $$test > $(BUILD)/unit_$$(basename $$test .sh).log 2>&1; \
	    echo $$? > $(BUILD)/unit_$$(basename $$test .sh).code ) & \
	done; wait; \
	status=0; for test in $(UNIT_TESTS); do \
	  log=$(BUILD)/unit_$$(basename $$test .sh).log; \
	  if [ "$$(cat $${log%.log}.code)" = 0 ]; then echo "unit: $$test passed"; \
	  else tail -20 $$log; echo "unit: $$test FAILED"; status=1; fi; \
	done; exit $$status

# Continuous integration in branches side by side, each with its own
# thread count: sign-off's bench, coverage and mutant groups (each compiles
# the bench on four threads), the flow to global placement with its checks,
# and, once the bench group is done, the unit testbenches and the proofs of
# the removed registers. The routed flow,
# the views and their checks run in make signoff and make handoff.
CI_TIMES := $(BUILD)/ci_times
CI_BRANCHES := ci-bench ci-coverage ci-mutants ci-layout ci-later
.PHONY: ci $(CI_BRANCHES) ci-layout-checks

ci:
	@rm -rf $(CI_TIMES) && mkdir -p $(CI_TIMES)
	@start=$$SECONDS; status=0; \
	$(MAKE) --no-print-directory -k -j $(words $(CI_BRANCHES)) $(CI_BRANCHES) || status=1; \
	cat $(CI_TIMES)/*.time; \
	echo "ci: $$( [ $$status -eq 0 ] && echo passed || echo FAILED) in $$((SECONDS - start)) s"; \
	exit $$status

# Run one branch with its lines labelled, and note its time
define ci_branch
	@mkdir -p $(CI_TIMES)
	@start=$$SECONDS; set -o pipefail; { $(2); } 2>&1 | sed -u 's/^/[$(1)] /'; status=$$?; \
	  printf '%-12s %5d s  %s\n' $(1) $$((SECONDS - start)) $$( [ $$status -eq 0 ] && echo passed || echo FAILED) \
	  > $(CI_TIMES)/$(1).time; exit $$status
endef

CI_BENCH_GROUPS := lock,design,bench

ci-bench:
	$(call ci_branch,bench,signoff run $(SIGNOFF_CONFIG) -j 4 --only $(CI_BENCH_GROUPS) --out $(BUILD)/signoff/ci_bench)

ci-coverage:
	$(call ci_branch,coverage,signoff run $(SIGNOFF_CONFIG) -j 4 --only coverage --out $(BUILD)/signoff/ci_coverage)

ci-mutants:
	$(call ci_branch,mutants,signoff run $(SIGNOFF_CONFIG) -j 4 --only mutants --out $(BUILD)/signoff/ci_mutants)

ci-layout:
	$(call ci_branch,layout,$(MAKE) --no-print-directory NUM_THREADS=3 ci-flow \
	  && $(MAKE) --no-print-directory -k -j 2 NUM_THREADS=3 early ci-layout-checks)

ci-layout-checks:
	$(MAKE) --no-print-directory -k equiv check-floorplan check-floorplan-bad scan-shift scan-shift-bad xprop xprop-bad \
	  crossing-slacks-bad tree-delays-bad

ci-later: ci-bench
	$(call ci_branch,later,$(MAKE) --no-print-directory -k unit formal NUM_THREADS=4)

# Scan shift, four-state and clock checks
SIMULATE := tools/simulate.sh
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
MACRO_MODELS := rtl/models/fakeram_256x128.sv rtl/models/fakeregfile_128x64.sv
SCAN_NETLIST ?= $(GLOBAL_PLACE_DIR)/$(DESIGN).v
SCAN_DIR := $(BUILD)/scan_shift
XPROP_DIR := $(BUILD)/xprop
REPORT_DEF ?= $(PLACE_DIR)/$(DESIGN).def
REPORT_SPEF ?=
REPORT_DIR := $(BUILD)/clock_report
CASES := tests/cases
SCAN_SHIFT = python3 scripts/scan_shift.py --top $(DESIGN) --cells $(CELL_MODELS) \
  --models $(MACRO_MODELS) --simulate $(SIMULATE)
XPROP = python3 scripts/xprop.py --simulate $(SIMULATE) \
  --models $(MACRO_MODELS) $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
CLOCK_REPORT = $(LAYOUT) scripts/clock_report.tcl

.PHONY: checks checks-bad scan-shift scan-shift-bad xprop xprop-bad clock-report clock-report-bad

checks: scan-shift xprop clock-report
checks-bad: scan-shift-bad xprop-bad clock-report-bad

# Shift through every chain of the placed netlist
scan-shift: $(SCAN_NETLIST)
	$(SCAN_SHIFT) --netlist $< --build $(SCAN_DIR)

# Unknown control outputs after the shortest resets
XPROP_DESIGN ?= design.json
xprop: $(XPROP_DESIGN)
	$(XPROP) --design $(XPROP_DESIGN) --build $(XPROP_DIR)

# Trees, hold buffers, SLVT cells, utilization and chains of a layout
clock-report: $(REPORT_DEF) $(FLOORPLAN_DIR)/$(DESIGN).def
	@mkdir -p $(REPORT_DIR)
	@set -o pipefail; REPORT_DEF=$(REPORT_DEF) REPORT_SPEF=$(REPORT_SPEF) \
	  FLOORPLAN_DEF=$(FLOORPLAN_DIR)/$(DESIGN).def $(CLOCK_REPORT) 2>&1 \
	  | tee $(REPORT_DIR)/clock_report.log | grep '^clock report:' \
	  || { grep -q '^clock report: FAIL,' $(REPORT_DIR)/clock_report.log \
	       || tail -3 $(REPORT_DIR)/clock_report.log; exit 1; }

# Run a check that must fail, then find each expected line in its log
define expect_failure
	@mkdir -p $(dir $(4))
	@echo "$(1): expected to fail, log in $(4)"
	@! $(2) > $(4) 2>&1
	@while read -r line; do \
	  grep -qF -- "$$line" $(4) || { echo "$(1): no line '$$line' in $(4)"; exit 1; }; \
	done < $(3)
	@echo "$(1): failed as expected"
endef

# Each check fails on its bad cases and on a missing input
scan-shift-bad: $(SCAN_NETLIST)
	$(call expect_failure,scan shift cut chain,$(SCAN_SHIFT) --netlist $< --build $(SCAN_DIR)/cut \
	  $(file <$(CASES)/scan_cut/options.txt),$(CASES)/scan_cut/expected.txt,$(SCAN_DIR)/cut.log)
	$(call expect_failure,scan shift held flop,$(SCAN_SHIFT) --netlist $< --build $(SCAN_DIR)/hold \
	  $(file <$(CASES)/scan_hold/options.txt),$(CASES)/scan_hold/expected.txt,$(SCAN_DIR)/hold.log)
	$(call expect_failure,scan shift missing netlist,$(SCAN_SHIFT) --netlist $(CASES)/missing_input/$(DESIGN).v \
	  --build $(SCAN_DIR)/missing,$(CASES)/missing_input/expected.txt,$(SCAN_DIR)/missing.log)

xprop-bad:
	$(call expect_failure,xprop reset removed,$(XPROP) --design design.json --build $(XPROP_DIR)/reset \
	  $(file <$(CASES)/xprop_reset/options.txt),$(CASES)/xprop_reset/expected.txt,$(XPROP_DIR)/reset.log)
	$(call expect_failure,xprop missing file list,$(XPROP) --design $(CASES)/missing_input/design.json \
	  --build $(XPROP_DIR)/missing,$(CASES)/missing_input/expected.txt,$(XPROP_DIR)/missing.log)

clock-report-bad:
	$(call expect_failure,clock report bad layout,REPORT_DEF=$(CASES)/clock_report_bad/$(DESIGN).def \
	  FLOORPLAN_DEF=$(CASES)/clock_report_bad/$(DESIGN).def $(CLOCK_REPORT),$(CASES)/clock_report_bad/expected.txt,$(REPORT_DIR)/bad.log)
	$(call expect_failure,clock report missing layout,REPORT_DEF=$(CASES)/missing_input/$(DESIGN).def \
	  FLOORPLAN_DEF=$(FLOORPLAN_DIR)/$(DESIGN).def $(CLOCK_REPORT),$(CASES)/missing_input/expected.txt,$(REPORT_DIR)/missing.log)

# Worst slacks between clk_isp and clk_mem at both corners, and the offsets of
# the clk_mem port that they allow
CROSSING_DIR := $(BUILD)/crossing_slacks
CROSSING_SLACKS = $(LAYOUT) scripts/crossing_slacks.tcl
.PHONY: crossing-slacks crossing-slacks-bad

crossing-slacks: $(FINAL_DIR)/$(DESIGN).v $(FINAL_DIR)/$(DESIGN).spef
	@mkdir -p $(CROSSING_DIR)
	@set -o pipefail; NETLIST=$< SPEF=$(FINAL_DIR)/$(DESIGN).spef $(CROSSING_SLACKS) 2>&1 \
	  | tee $(CROSSING_DIR)/crossing_slacks.log | grep '^crossing slacks:'

crossing-slacks-bad:
	$(call expect_failure,crossing slacks missing layout,NETLIST=$(CASES)/missing_input/$(DESIGN).v \
	  SPEF=$(CASES)/missing_input/$(DESIGN).spef $(CROSSING_SLACKS),$(CASES)/missing_input/expected.txt,$(CROSSING_DIR)/missing.log)

# Clock arrival at the registers and macros of each tree, at SS, TT and FF.
# The typical corner is set here, not with the other corners, because the
# kit's file is part of every stage's inputs.
TREE_DIR := $(BUILD)/tree_delays
TYPICAL_LIBS := $(call corner_libs,TT) $(MACRO_LIBS)
TREE_DELAYS = TYPICAL_LIBS="$(TYPICAL_LIBS)" $(LAYOUT) scripts/tree_delays.tcl
.PHONY: tree-delays tree-delays-bad

tree-delays: $(FINAL_DIR)/$(DESIGN).v $(FINAL_DIR)/$(DESIGN).spef
	@mkdir -p $(TREE_DIR)
	@set -o pipefail; NETLIST=$< SPEF=$(FINAL_DIR)/$(DESIGN).spef $(TREE_DELAYS) 2>&1 \
	  | tee $(TREE_DIR)/tree_delays.log | grep '^tree delays:' \
	  || { grep -q '^tree delays: FAIL' $(TREE_DIR)/tree_delays.log || tail -3 $(TREE_DIR)/tree_delays.log; exit 1; }

tree-delays-bad:
	$(call expect_failure,tree delays missing layout,NETLIST=$(CASES)/missing_input/$(DESIGN).v \
	  SPEF=$(CASES)/missing_input/$(DESIGN).spef $(TREE_DELAYS),$(CASES)/missing_input/expected.txt,$(TREE_DIR)/missing.log)

# Proofs that the registers removed in release 1.4 held what replaces them
.PHONY: formal
formal:
	FORMAL_BUILD=$(abspath $(BUILD))/formal bash tests/formal/run_formal.sh

# Protocol models, run outside CI
.PHONY: model
model:
	model/run_models.sh
	model/run_models.sh faults
include flow/handoff.mk
