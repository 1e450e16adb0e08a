# Hand-off views for chip integration

HANDOFF_DIR := $(BUILD)/handoff
MODE_SDCS := $(foreach mode,func shift,$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc)
MODEL_SDCS := $(foreach corner,slow fast,$(VIEWS_DIR)/$(DESIGN)_model_$(corner).sdc)
CHECK_VIEWS_DIR := $(BUILD)/check_views

.PHONY: handoff check-views check-views-bad

handoff: $(HANDOFF_DIR)/MANIFEST.txt

# The models' constraints come with the models
$(MODEL_SDCS): $(VIEW_FILES) ;

# Constraints of each mode, resolved on the trees of both corners
$(MODE_SDCS): $(VIEWS_DIR)/$(DESIGN)_%.sdc: $(FINAL_DIR)/$(DESIGN).odb $(FINAL_DIR)/$(DESIGN).spef \
  constraints/%.sdc flow/views.tcl
	@mkdir -p $(VIEWS_DIR)
	$(call step,views $*,$(VIEWS_DIR)/$*.log,MODE=$* STAGE_DIR=$(VIEWS_DIR) STAGE_INPUT=$(FINAL_DIR) $(LAYOUT) flow/views.tcl)

# File, view, corner or mode, and the stage that writes it
HANDOFF_VIEWS := \
  $(GDS):layout:all:gds \
  $(VIEWS_DIR)/$(DESIGN).lef:abstract:all:views \
  $(VIEWS_DIR)/$(DESIGN)_slow.lib:timing:slow:views \
  $(VIEWS_DIR)/$(DESIGN)_fast.lib:timing:fast:views \
  $(VIEWS_DIR)/$(DESIGN)_model_slow.sdc:model-constraints:slow:views \
  $(VIEWS_DIR)/$(DESIGN)_model_fast.sdc:model-constraints:fast:views \
  $(FINAL_DIR)/$(DESIGN).v:netlist:all:finish \
  $(FINAL_DIR)/$(DESIGN).spef:parasitics:all:finish \
  $(VIEWS_DIR)/$(DESIGN)_func.sdc:constraints:func:views \
  $(VIEWS_DIR)/$(DESIGN)_shift.sdc:constraints:shift:views

# Copy the views into one folder and list them with their checksums
$(HANDOFF_DIR)/MANIFEST.txt: $(foreach view,$(HANDOFF_VIEWS),$(firstword $(subst :, ,$(view))))
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	@printf '%-32s %-18s %-12s %-7s %s\n' file view corner/mode stage sha256 > $@.new
	@for view in $(HANDOFF_VIEWS); do \
	  IFS=: read -r path kind corner stage <<< "$$view"; \
	  cp $$path $(HANDOFF_DIR)/ || exit 1; \
	  name=$$(basename $$path); \
	  printf '%-32s %-18s %-12s %-7s %s\n' $$name $$kind $$corner $$stage \
	    $$(sha256sum $(HANDOFF_DIR)/$$name | cut -d' ' -f1) >> $@.new; \
	done
	@mv $@.new $@
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF_DIR), listed in $@"

# The views against the final layout, the only check of them, since
# sign-off does not judge the views of a flat block
CHECK_VIEWS = $(PYTHON_EXE) scripts/check_views.py --sta "$(LAYOUT)" --threads $(NUM_THREADS)

check-views: $(HANDOFF_DIR)/MANIFEST.txt $(FINAL_DIR)/$(DESIGN).def
	@mkdir -p $(CHECK_VIEWS_DIR)
	@set -o pipefail; $(CHECK_VIEWS) --handoff $(HANDOFF_DIR) --def $(FINAL_DIR)/$(DESIGN).def \
	  --work $(CHECK_VIEWS_DIR) 2>&1 | tee $(CHECK_VIEWS_DIR)/check_views.log | grep '^check views:'

# The check fails on each broken copy of the views
VIEWS_CASES := $(notdir $(wildcard $(CASES)/views_*))

check-views-bad: $(addprefix check-views-bad-,$(VIEWS_CASES))
	@test -n "$(VIEWS_CASES)" || { echo "check views: FAIL no bad cases in $(CASES)"; exit 1; }

check-views-bad-%: $(HANDOFF_DIR)/MANIFEST.txt $(FINAL_DIR)/$(DESIGN).def
	@$(PYTHON_EXE) scripts/break_views.py --handoff $(HANDOFF_DIR) --case $(CASES)/$* \
	  --out $(CHECK_VIEWS_DIR)/$*
	$(call expect_failure,check views $*,$(CHECK_VIEWS) --handoff $(CHECK_VIEWS_DIR)/$*/handoff \
	  --def $(FINAL_DIR)/$(DESIGN).def --work $(CHECK_VIEWS_DIR)/$*,$(CASES)/$*/expected.txt,$(CHECK_VIEWS_DIR)/$*.log)
