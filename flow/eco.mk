# ============================================================================
# eco.mk  Production ECO on the base layout and its checks
# ============================================================================

# The including Makefile keeps its own default goal
eco_default_goal := $(.DEFAULT_GOAL)

ECO_DIR          := $(BUILD_DIR)/eco
ECO_SDC          := constraints/func_eco.sdc
ECO_SHIFT_SDC    := constraints/shift_eco.sdc
ECO_CONFIG       := signoff/warrigal_enc_eco.toml
ECO_COMMON       := $(LATE_COMMON) flow/eco_common.tcl flow/channels.tcl $(ECO_SDC) $(ECO_SHIFT_SDC)
ECO_ENV          := FLOW_BUILD=$(FLOW_DIR) FLOW_ECO=$(ECO_DIR) FLOW_SDC=$(ECO_SDC) \
                    FLOW_SHIFT_SDC=$(ECO_SHIFT_SDC) FLOW_ROUTE_BRIDGES='$(ROUTE_BRIDGES_ONLY)'
ECO_BUDGET_PCT   ?= 4

.PHONY: eco eco-scope eco-signoff own-checks-eco check-eco-changes check-eco-changes-bad \
        check-eco-changes-bad-diode check-clock-tree-eco check-eco-limits check-eco-limits-bad \
        equivalence-eco

eco: $(ECO_DIR)/final.gds $(ECO_DIR)/final.png
eco-scope: $(ECO_DIR)/scope.rpt

# ----------------------------------------------------------------------------
# Scope and ECO stage
# ----------------------------------------------------------------------------

$(ECO_DIR)/scope.md5: flow/eco_scope.tcl $(ECO_COMMON) $(FLOW_DIR)/final.odb FORCE
	$(call content_stamp,$@)

$(ECO_DIR)/scope.rpt: $(ECO_DIR)/scope.md5
	rm -f $(ECO_DIR)/scope_hold.rpt
	$(ECO_ENV) $(call layout_stage,flow/eco_scope.tcl,$(ECO_DIR)/scope.log) \
	    || (rm -f $@; tail -20 $(ECO_DIR)/scope.log; exit 1)
	cat $@

# A stage that fails after saving loses its database, so that it runs again
$(ECO_DIR)/eco.md5: flow/eco.tcl $(ECO_COMMON) $(FLOW_DIR)/final.odb FORCE
	$(call content_stamp,$@)

$(ECO_DIR)/final.odb: $(ECO_DIR)/eco.md5
	$(ECO_ENV) $(call layout_stage,flow/eco.tcl,$(ECO_DIR)/eco.log) \
	    || (rm -f $@; tail -20 $(ECO_DIR)/eco.log; exit 1)
	cat $(ECO_DIR)/final_summary.rpt

# Written by the stage beside its database
$(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final_layout.txt \
$(ECO_DIR)/final_slow.spef $(ECO_DIR)/final.spef $(ECO_DIR)/final_fast.spef: $(ECO_DIR)/final.odb ;

$(ECO_DIR)/final.png: $(ECO_DIR)/final.odb flow/final_image.tcl flow/settings.tcl
	FLOW_BUILD=$(ECO_DIR) QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/final_image.tcl > $(ECO_DIR)/final_image.log 2>&1 \
	    || (tail -20 $(ECO_DIR)/final_image.log; exit 1)

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(ECO_DIR)/final_layout.txt $@ > $(ECO_DIR)/gds.log 2>&1 \
	    || (rm -f $@; tail -20 $(ECO_DIR)/gds.log; exit 1)
	tail -1 $(ECO_DIR)/gds.log

# ----------------------------------------------------------------------------
# Own checks of the ECO
# ----------------------------------------------------------------------------

# $(call eco_changes,ECO_DEF,LOG)
define eco_changes
ECO_BASE_DEF=$(FLOW_DIR)/final.def ECO_DEF=$(1) ECO_BUDGET_PCT=$(ECO_BUDGET_PCT) \
ECO_CHANGES_OUT=$(basename $(2)).txt \
    $(LAYOUT_CHECK) scripts/check_eco_changes.tcl > $(2) 2>&1; \
    status=$$?; grep -E '^(FAIL|added|resized|moved|removed|counted|changed|CHECK ECO CHANGES)' $(2) | head -20
endef

check-eco-changes: $(ECO_DIR)/final.odb
	@$(call eco_changes,$(ECO_DIR)/final.def,$(ECO_DIR)/eco_changes.log); exit $$status

# Bad input: one cell in twenty moved by a site and a flop resized
check-eco-changes-bad: $(ECO_DIR)/final.odb
	$(PYTHON_EXE) tests/cases/make_eco_changes_bad.py $(ECO_DIR)/final.def $(ECO_DIR)/changes_bad.def
	@$(call eco_changes,$(ECO_DIR)/changes_bad.def,$(ECO_DIR)/eco_changes_bad.log); \
	    if [ $$status -eq 0 ]; then echo "check-eco-changes passed a bad input"; exit 1; fi

# Bad input: one antenna diode in place of a filler
check-eco-changes-bad-diode: $(ECO_DIR)/final.odb
	$(PYTHON_EXE) tests/cases/make_eco_diode_bad.py $(ECO_DIR)/final.def $(ECO_DIR)/changes_diode.def
	@$(call eco_changes,$(ECO_DIR)/changes_diode.def,$(ECO_DIR)/eco_changes_diode.log); \
	    if [ $$status -eq 0 ]; then echo "check-eco-changes passed a bad input"; exit 1; fi; \
	    if ! grep -q '^FAIL  eco_antenna_bad was added as sg13g2_antennanp' $(ECO_DIR)/eco_changes_diode.log; then \
	        echo "check-eco-changes failed, but not on the diode"; exit 1; fi

# Clock-tree slew and skew against the production constraints
check-clock-tree-eco: $(ECO_DIR)/final.odb
	CHECK_CLOCK_DEF=$(ECO_DIR)/final.def CHECK_CLOCK_OUT=$(ECO_DIR)/clock_tree \
	CHECK_CLOCK_MODES="func $(ECO_SDC) shift $(ECO_SHIFT_SDC)" \
	CHECK_CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) CHECK_CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
	    $(LAYOUT_CHECK) scripts/check_clock_tree.tcl > $(ECO_DIR)/check_clock_tree.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|NOTE|CHECK CLOCK TREE)' $(ECO_DIR)/check_clock_tree.log; exit $$status

# Production margins as the timing session reads them from each mode's
# constraints, and every signal net against 0.8 ns, at both corners. The
# sign-off configuration cannot state either margin, because the locked
# limits already set the base's.
ECO_HOLD_NS      ?= 0.060
ECO_SLEW_NS      ?= 0.8
ECO_LIMIT_SCENES := func:$(ECO_SDC):slow func:$(ECO_SDC):fast \
                    shift:$(ECO_SHIFT_SDC):slow shift:$(ECO_SHIFT_SDC):fast
eco_spef_slow    := final_slow.spef
eco_spef_fast    := final_fast.spef

# $(call eco_limits,DATABASE_DIR,MODE,SDC,CORNER,LOG)
define eco_limits
LIMITS_DB=$(1)/final.odb LIMITS_SPEF=$(1)/$(eco_spef_$(4)) LIMITS_SDC=$(3) LIMITS_CORNER=$(4) \
LIMITS_HOLD_NS=$(ECO_HOLD_NS) LIMITS_SLEW_NS=$(ECO_SLEW_NS) \
    $(LAYOUT_CHECK) scripts/check_eco_limits.tcl > $(5) 2>&1; \
    status=$$?; echo "$(2) $(4):"; grep -E '^(FAIL|limit|nets|CHECK ECO LIMITS)' $(5) | head -12; \
    if [ $$status -ne 0 ] || ! grep -q '^CHECK ECO LIMITS: PASS' $(5); then failed=1; fi
endef

check-eco-limits: $(ECO_DIR)/final.odb
	@failed=0; \
	$(foreach scene,$(ECO_LIMIT_SCENES),$(call eco_limits,$(ECO_DIR),$(word 1,$(subst :, ,$(scene))),$(word 2,$(subst :, ,$(scene))),$(word 3,$(subst :, ,$(scene))),$(ECO_DIR)/eco_limits_$(word 1,$(subst :, ,$(scene)))_$(word 3,$(subst :, ,$(scene))).log);) \
	if [ $$failed -ne 0 ]; then echo "CHECK ECO LIMITS: FAIL"; exit 1; fi; \
	echo "CHECK ECO LIMITS: PASS"

# Bad input: functional constraints with the base's margins
check-eco-limits-bad: $(ECO_DIR)/final.odb
	@failed=0; \
	$(call eco_limits,$(ECO_DIR),func,tests/cases/eco_limits_loose.sdc,slow,$(ECO_DIR)/eco_limits_bad.log); \
	if [ $$failed -eq 0 ]; then echo "check-eco-limits passed a bad input"; exit 1; fi

# Scan flush, four-state, hold cell area, keep-out and TopMetal2 spacing of
# the ECO's files, with the base's scan chains
own-checks-eco: CHECK_STAGE   := eco
own-checks-eco: CHECK_NETLIST := $(ECO_DIR)/final.v
own-checks-eco: CHECK_DEF     := $(ECO_DIR)/final.def
own-checks-eco: CHECK_GDS     := $(ECO_DIR)/final.gds
own-checks-eco: $(ECO_DIR)/final.gds check-scan-flush check-xcheck-netlist \
                check-hold-buffers check-keepout check-tm2-spacing

# ----------------------------------------------------------------------------
# Equivalence of the ECO netlist and the unchanged RTL
# ----------------------------------------------------------------------------

equivalence-eco: $(ECO_DIR)/final.odb $(SYNTH_DIR)/warrigal_enc.v
	$(call prove_against_rtl,$(ECO_DIR)/equivalence,$(ECO_DIR)/final.odb)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The command on the ECO, then the own checks that it does not make; the
# first failure sets the exit status
eco-signoff: eco
	status=0; \
	$(SIGNOFF) run $(ECO_CONFIG) -D build=$(BUILD_DIR) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k own-checks-eco check-eco-changes check-clock-tree-eco check-eco-limits \
	    equivalence-eco || status=1; \
	exit $$status

.DEFAULT_GOAL := $(eco_default_goal)
