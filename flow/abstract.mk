# ============================================================================
# abstract.mk  Abstract checks and the chip top trial
# ============================================================================

# The including Makefile keeps its own default goal
abstract_default_goal := $(.DEFAULT_GOAL)

TOP_TRIAL_DIR      ?= $(BUILD_DIR)/top_trial
TOP_TRIAL_REVISION ?= base

.PHONY: check-abstract-base check-abstract-eco check-abstract-bad top-trial

# views.tcl sources the abstract script, so each revision's views are
# written again when it changes
$(foreach revision,$(VIEW_REVISIONS),$(VIEWS_DIR)/$(revision)/views.md5): flow/abstract.tcl

# ----------------------------------------------------------------------------
# Abstract checks
# ----------------------------------------------------------------------------

# $(call abstract_check,ABSTRACT,LAYOUT,LOG): the abstract against the
# final layout that it was written from
define abstract_check
CHECK_ABSTRACT_LEF=$(1) CHECK_ABSTRACT_DB=$(2) \
    $(LAYOUT_CHECK) scripts/check_abstract.tcl > $(3) 2>&1; \
    result=$$?; grep -E '^(FAIL|CHECK ABSTRACT)' $(3); \
    [ $$result -eq 0 ] && tail -1 $(3) | grep -q '^CHECK ABSTRACT PASS'
endef

define revision_abstract_check
check-abstract-$(1): $$(view_stem_$(1)).lef $(view_layout_$(1))/final.odb
	@FLOW_REVISION=$(or $(view_settings_$(1)),base) \
	    $$(call abstract_check,$$<,$(view_layout_$(1))/final.odb,$(VIEWS_DIR)/$(1)/check_abstract.log)
endef

$(foreach revision,$(VIEW_REVISIONS),$(eval $(call revision_abstract_check,$(revision))))

# Bad input: the base abstract closed over the whole outline, keep-out
# included, as the layout tool writes it; the check must fail
check-abstract-bad: $(view_stem_base).lef $(view_layout_base)/final.odb
	$(PYTHON_EXE) tests/cases/make_abstract_closed.py $< $(VIEWS_DIR)/base/abstract_closed.lef
	@$(call abstract_check,$(VIEWS_DIR)/base/abstract_closed.lef,$(view_layout_base)/final.odb,$(VIEWS_DIR)/base/check_abstract_bad.log); \
	    if [ $$? -eq 0 ]; then echo "check-abstract passed a bad input"; exit 1; fi

# ----------------------------------------------------------------------------
# Chip top trial
# ----------------------------------------------------------------------------

# A small top with the block's abstract and timing model, monitor cells in
# the keep-out and a TopMetal2 grid, placed and routed in a fresh session
top-trial: $(view_stem_$(TOP_TRIAL_REVISION)).lef $(view_stem_$(TOP_TRIAL_REVISION))_slow_1p08V_125C.lib \
           flow/top_trial.tcl flow/settings.tcl
	@mkdir -p $(TOP_TRIAL_DIR)
	TRIAL_ABSTRACT=$(view_stem_$(TOP_TRIAL_REVISION)).lef \
	TRIAL_LIBERTY=$(view_stem_$(TOP_TRIAL_REVISION))_slow_1p08V_125C.lib TRIAL_DIR=$(TOP_TRIAL_DIR) \
	    $(call layout_stage,flow/top_trial.tcl,$(TOP_TRIAL_DIR)/top_trial.log) \
	    || (grep -E '^(trial:|TOP TRIAL)' $(TOP_TRIAL_DIR)/top_trial.log; exit 1)
	cat $(TOP_TRIAL_DIR)/top_trial.rpt

.DEFAULT_GOAL := $(abstract_default_goal)
