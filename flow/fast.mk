# ============================================================================
# fast.mk  The 150 MHz grade in its own build folder
# ============================================================================

# The including Makefile keeps its own default goal
fast_default_goal := $(.DEFAULT_GOAL)

# The fast revision runs the rules of flow.mk, checks.mk and the Makefile
# once more in its own folder, with its own constraints and the settings of
# flow/settings_fast.tcl. Any target TARGET of those files is fast-TARGET
# here, such as fast-place, fast-early or fast-own-checks.
FAST_DIR      := $(BUILD_DIR)/fast
FAST_CONFIG   := signoff/warrigal_enc_fast.toml
FAST_SDC      := constraints/func_fast.sdc
FAST_SHIFT_SDC := constraints/shift_fast.sdc
FAST_MAKE      = $(MAKE) --no-print-directory BUILD_DIR=$(FAST_DIR) FLOW_REVISION=fast \
                 FUNC_SDC=$(FAST_SDC) SHIFT_SDC=$(FAST_SHIFT_SDC) \
                 CONFIG=$(FAST_CONFIG) SIGNOFF_CONFIG=$(FAST_CONFIG)

.PHONY: fast fast-scope fast-report fast-signoff

fast: fast-gds fast-finish

fast-%:
	$(FAST_MAKE) $*

# The layout files that the hand-off views read, made by the fast revision's
# own make, which must not take this rule again
ifeq ($(FLOW_REVISION),base)
$(addprefix $(FAST_DIR)/flow/,final.odb final.v final.gds final_slow.spef final.spef final_fast.spef): fast-layout ;

.PHONY: fast-layout
fast-layout:
	$(FAST_MAKE) finish gds
endif

# ----------------------------------------------------------------------------
# Scope and layout report
# ----------------------------------------------------------------------------

# The fast constraints on the released base layout, and the same report on
# the fast layout: $(call fast_report,LAYOUT_DIR,OUTPUT_DIR)
define fast_report
@mkdir -p $(2)
FLOW_BUILD=$(1) FLOW_SDC=$(FAST_SDC) FLOW_SHIFT_SDC=$(FAST_SHIFT_SDC) FLOW_SCOPE=$(2) \
    $(call layout_stage,flow/fast_scope.tcl,$(2)/scope.log) \
    || (rm -f $(2)/scope.rpt; tail -20 $(2)/scope.log; exit 1)
head -40 $(2)/scope.rpt
endef

FAST_SCOPE_DIR  := $(BUILD_DIR)/fast_scope
FAST_REPORT_DIR := $(FAST_DIR)/report

fast-scope: $(FLOW_DIR)/final.odb flow/fast_scope.tcl
	$(call fast_report,$(FLOW_DIR),$(FAST_SCOPE_DIR))

fast-report: fast-finish flow/fast_scope.tcl
	$(call fast_report,$(FAST_DIR)/flow,$(FAST_REPORT_DIR))

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The command on the fast layout, then the own checks that it does not make,
# the proof of the final netlist and the hand-off views; the first failure
# sets the exit status
fast-signoff: fast
	status=0; \
	$(SIGNOFF) run $(FAST_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(FAST_MAKE) -k own-checks check-clock-tree check-floorplan equivalence-final || status=1; \
	exit $$status

.DEFAULT_GOAL := $(fast_default_goal)
