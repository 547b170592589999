# ============================================================================
# low_power.mk  Low-power revision: register clock gates
# ============================================================================

# The including Makefile keeps its own default goal
low_power_default_goal := $(.DEFAULT_GOAL)

LOW_POWER_DIR    := $(BUILD_DIR)/low_power
LOW_POWER_SRC    := $(LOW_POWER_DIR)/src
LOW_POWER_PATCH  := variants/low_power/rtl.patch
LOW_POWER_CONFIG := signoff/warrigal_enc_low_power.toml
LOW_POWER_RTL    := $(addprefix $(LOW_POWER_SRC)/,$(RTL_FILES))

.PHONY: low-power-src low-power-test

# ----------------------------------------------------------------------------
# Gated RTL: the released RTL with the clock-gate patch
# ----------------------------------------------------------------------------

# The bench and the model are the released ones, unchanged
low-power-src: $(LOW_POWER_SRC)/.patched

$(LOW_POWER_SRC)/.patched: $(RTL_FILES) $(LOW_POWER_PATCH)
	rm -rf $(LOW_POWER_SRC)
	mkdir -p $(LOW_POWER_SRC)
	cp -r rtl $(LOW_POWER_SRC)/
	patch -d $(LOW_POWER_SRC) -p1 --forward --no-backup-if-mismatch < $(LOW_POWER_PATCH)
	touch $@

$(LOW_POWER_RTL): $(LOW_POWER_SRC)/.patched ;

# CI: lock, design rules and the released bench on the gated RTL
low-power-test: low-power-src
	$(SIGNOFF) run $(LOW_POWER_CONFIG) --only lock,design,bench --out $(BUILD_DIR)/signoff_test_low_power

# ----------------------------------------------------------------------------
# Layout in its own build folder
# ----------------------------------------------------------------------------

# The low-power revision runs the rules of flow.mk, checks.mk and the
# Makefile once more in its own folder, on the gated RTL, with the
# production constraints and the settings of flow/settings_low_power.tcl on
# top of the released ones. Any target TARGET of those files is
# low-power-TARGET here, such as low-power-place.
LOW_POWER_SDC       := constraints/func_eco.sdc
LOW_POWER_SHIFT_SDC := constraints/shift_eco.sdc
LOW_POWER_MAKE       = $(MAKE) --no-print-directory BUILD_DIR=$(LOW_POWER_DIR) FLOW_REVISION=low_power \
                       FUNC_SDC=$(LOW_POWER_SDC) SHIFT_SDC=$(LOW_POWER_SHIFT_SDC) RTL_FILES="$(LOW_POWER_RTL)" \
                       CONFIG=$(LOW_POWER_CONFIG) SIGNOFF_CONFIG=$(LOW_POWER_CONFIG)

.PHONY: low-power low-power-layout

low-power: low-power-gds low-power-finish

low-power-%: low-power-src
	$(LOW_POWER_MAKE) $*

# The layout files that the hand-off views read, made by the revision's own
# make, which must not take this rule again
ifeq ($(FLOW_REVISION),base)
$(addprefix $(LOW_POWER_DIR)/flow/,final.odb final.v final.gds final_slow.spef final.spef final_fast.spef): low-power-layout ;

low-power-layout: low-power-src
	$(LOW_POWER_MAKE) finish gds
endif

# ----------------------------------------------------------------------------
# Proof of the gated RTL against the released RTL
# ----------------------------------------------------------------------------

# Register by register, each new gate read as the load enable of its bank,
# with scan held off. The gated RTL comes in as its placed netlist, whose
# own proof against the gated RTL is low-power-equivalence.
LOW_POWER_PROOF_DIR := $(LOW_POWER_DIR)/rtl_equivalence

.PHONY: low-power-rtl-equivalence
low-power-rtl-equivalence: low-power-src
	$(LOW_POWER_MAKE) $(LOW_POWER_DIR)/flow/place.odb
	rm -rf $(LOW_POWER_PROOF_DIR)
	mkdir -p $(LOW_POWER_PROOF_DIR)/in
	$(file >$(LOW_POWER_PROOF_DIR).yaml,$(gated_rtl_job))
	cp $(LOW_POWER_PROOF_DIR).yaml $(LOW_POWER_PROOF_DIR)/job.yaml
	cp -r $(LOW_POWER_DIR)/synth/stages $(LOW_POWER_PROOF_DIR)/in/stages
	$(call equivalence_reference,$(LOW_POWER_PROOF_DIR)/in/released.v,$(RTL_FILES),$(LOW_POWER_PROOF_DIR)/released.log) \
	    || (tail -20 $(LOW_POWER_PROOF_DIR)/released.log; exit 1)
	FLOW_EQ_DATABASE=$(LOW_POWER_DIR)/flow/place.odb FLOW_EQ_NETLIST=$(LOW_POWER_PROOF_DIR)/in/netlist.v \
	    $(call layout_stage,flow/equivalence_netlist.tcl,$(LOW_POWER_PROOF_DIR)/netlist.log) \
	    || (tail -20 $(LOW_POWER_PROOF_DIR)/netlist.log; exit 1)
	$(call equivalence_check,$(LOW_POWER_PROOF_DIR),$(abspath $(LOW_POWER_PROOF_DIR))/equivalence.log) \
	    || (tail -30 $(abspath $(LOW_POWER_PROOF_DIR))/equivalence.log; exit 1)
	tail -5 $(LOW_POWER_PROOF_DIR)/equivalence.log

# ----------------------------------------------------------------------------
# Four-state check with every clock gate's pins
# ----------------------------------------------------------------------------

# Control outputs, and the enables and gated clock of all 108 gates, known
# in every cycle after both resets, on the gated RTL and on the final
# netlist
LOW_POWER_GATES := 108

# $(call low_power_xcheck,FOLDER,DESIGN_FILES)
define low_power_xcheck
@mkdir -p $(1)
@printf '%s\n' $(KIT_MODELS) $(2) tb/xcheck_gate.sv tb/xcheck_tb.sv > $(1)/files.f
@$(call check_simulation,$(1)/files.f,xcheck_tb,$(1)/simulation.log,FUNCTIONAL XCHECK_GATES=$(LOW_POWER_GATES)); \
    $(call judge,$(1)/simulation.log,XCHECK)
grep -E '^XCHECK clock gates checked' $(1)/simulation.log
endef

.PHONY: low-power-xcheck low-power-xcheck-bad
low-power-xcheck: low-power-src $(LOW_POWER_DIR)/flow/final.v
	$(call low_power_xcheck,$(LOW_POWER_DIR)/checks/xcheck_rtl,$(LOW_POWER_RTL))
	$(call low_power_xcheck,$(LOW_POWER_DIR)/checks/xcheck_final,$(LOW_POWER_DIR)/flow/final.v)

# Bad input: a FIFO entry gate's enable taken from a register that no reset
# clears; the check must fail on that gate alone
LOW_POWER_XCHECK_BAD := $(LOW_POWER_DIR)/checks/xcheck_bad

low-power-xcheck-bad: low-power-src
	rm -rf $(LOW_POWER_XCHECK_BAD)
	mkdir -p $(LOW_POWER_XCHECK_BAD)
	cp -r $(LOW_POWER_SRC)/rtl $(LOW_POWER_XCHECK_BAD)/
	patch -s -d $(LOW_POWER_XCHECK_BAD) -p1 < tests/cases/gate_enable_unknown.patch
	@if $(MAKE) --no-print-directory low-power-xcheck-run XCHECK_RUN_DIR=$(LOW_POWER_XCHECK_BAD)/run \
	    XCHECK_RUN_FILES="$(addprefix $(LOW_POWER_XCHECK_BAD)/,$(RTL_FILES))"; then \
	    echo "the four-state check passed an unknown gate enable"; exit 1; fi
	grep -E '^XCHECK unknown enable of clock gate .*u_frame_fifo.g_entry' $(LOW_POWER_XCHECK_BAD)/run/simulation.log | head -2
	@if grep -E '^XCHECK unknown control output' $(LOW_POWER_XCHECK_BAD)/run/simulation.log; then \
	    echo "the bad input made control outputs unknown too"; exit 1; fi

.PHONY: low-power-xcheck-run
low-power-xcheck-run:
	$(call low_power_xcheck,$(XCHECK_RUN_DIR),$(XCHECK_RUN_FILES))

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Slew, skew, SRAM clock lead and the clock pins of every gate, in both modes
# at both corners, with the 150 MHz grade's lead window
LOW_POWER_CLOCK_LEAD := 0.2 1.5

.PHONY: low-power-clock-tree low-power-clock-tree-bad
low-power-clock-tree: low-power-src
	$(LOW_POWER_MAKE) check-clock-tree CLOCK_LEAD="$(LOW_POWER_CLOCK_LEAD)"

# Bad input: the final layout with one readout queue gate's clock pin on a
# net of its own; the check must name a gate off the walked tree
LOW_POWER_CLOCK_BAD := $(LOW_POWER_DIR)/flow/clock_tree_bad

low-power-clock-tree-bad: low-power-layout
	@mkdir -p $(LOW_POWER_CLOCK_BAD)
	CHECK_CLOCK_DEF=$(LOW_POWER_DIR)/flow/final.def CHECK_CLOCK_BAD_DEF=$(LOW_POWER_CLOCK_BAD)/bad.def \
	    $(LAYOUT_CHECK) tests/cases/clock_gate_off_tree.tcl > $(LOW_POWER_CLOCK_BAD)/edit.log 2>&1 \
	    || (tail -20 $(LOW_POWER_CLOCK_BAD)/edit.log; exit 1)
	@if CHECK_CLOCK_DEF=$(LOW_POWER_CLOCK_BAD)/bad.def CHECK_CLOCK_OUT=$(LOW_POWER_CLOCK_BAD)/out \
	    CHECK_CLOCK_MODES="func $(LOW_POWER_SDC)" CHECK_CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) \
	    CHECK_CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) CHECK_CLOCK_LEAD="$(LOW_POWER_CLOCK_LEAD)" FLOW_REVISION=low_power \
	    $(LAYOUT_CHECK) scripts/check_clock_tree.tcl > $(LOW_POWER_CLOCK_BAD)/check.log 2>&1; then \
	    echo "the clock-tree check passed a gate off the tree"; exit 1; fi
	grep -E '^FAIL .*clock gates (with|on)' $(LOW_POWER_CLOCK_BAD)/check.log

# ----------------------------------------------------------------------------
# Floorplan and paths by class
# ----------------------------------------------------------------------------

# Floorplan, chains and keep-out of the placement, with the top- and
# bottom-edge pins held to the released layout's places and the left edge to
# its order. The gated netlist lacks the hold multiplexers of the banks that
# lose them, and fills 49.98% of the released core (run 40), so its
# utilization is held to 50% within the same 2 points.
LOW_POWER_UTILIZATION := 0.50

.PHONY: low-power-check-floorplan-released low-power-report
low-power-check-floorplan-released: place low-power-src
	$(LOW_POWER_MAKE) check-floorplan CHECK_RELEASED_DEF=$(abspath $(FLOW_DIR)/place.def) \
	    CHECK_TARGET_UTILIZATION=$(LOW_POWER_UTILIZATION)

# SRAM reads and inputs, resets, the merger's loop, clock-gate enables,
# ports, read registers and hold cells, after the tree on placement
# estimates and on the final extracted layout; then each clock gate's
# distance from its registers' centre and the buffers below it
low-power-report: low-power-layout flow/fast_scope.tcl
	@mkdir -p $(LOW_POWER_DIR)/report_cts $(LOW_POWER_DIR)/report
	FLOW_SCOPE_STAGE=cts FLOW_REVISION=low_power FLOW_BUILD=$(LOW_POWER_DIR)/flow FLOW_SDC=$(LOW_POWER_SDC) \
	FLOW_SHIFT_SDC=$(LOW_POWER_SHIFT_SDC) FLOW_SCOPE=$(LOW_POWER_DIR)/report_cts \
	    $(call layout_stage,flow/fast_scope.tcl,$(LOW_POWER_DIR)/report_cts/scope.log) \
	    || (rm -f $(LOW_POWER_DIR)/report_cts/scope.rpt; tail -20 $(LOW_POWER_DIR)/report_cts/scope.log; exit 1)
	FLOW_REVISION=low_power FLOW_BUILD=$(LOW_POWER_DIR)/flow FLOW_SDC=$(LOW_POWER_SDC) \
	FLOW_SHIFT_SDC=$(LOW_POWER_SHIFT_SDC) FLOW_SCOPE=$(LOW_POWER_DIR)/report \
	    $(call layout_stage,flow/fast_scope.tcl,$(LOW_POWER_DIR)/report/scope.log) \
	    || (rm -f $(LOW_POWER_DIR)/report/scope.rpt; tail -20 $(LOW_POWER_DIR)/report/scope.log; exit 1)
	head -40 $(LOW_POWER_DIR)/report/scope.rpt
	FLOW_GATE_DEF=$(LOW_POWER_DIR)/flow/final.def FLOW_GATE_REPORT=$(LOW_POWER_DIR)/report/gate_banks.rpt \
	    $(LAYOUT_CHECK) flow/gate_banks.tcl > $(LOW_POWER_DIR)/report/gate_banks.log 2>&1 \
	    || (tail -20 $(LOW_POWER_DIR)/report/gate_banks.log; exit 1)
	sed -n '/^class/,$$p' $(LOW_POWER_DIR)/report/gate_banks.rpt

# ----------------------------------------------------------------------------
# Own checks, function and sign-off
# ----------------------------------------------------------------------------

# Scan flush, hold cells, keep-out and TopMetal2 of the final files; the
# four-state check with every gate; clock-tree slew, skew, SRAM lead and
# gate pins; the floorplan against the released layout
.PHONY: low-power-own-checks low-power-function low-power-gate-rule low-power-bad-inputs low-power-signoff
low-power-own-checks: low-power-layout
	status=0; \
	$(LOW_POWER_MAKE) -k check-scan-flush check-hold-buffers check-keepout check-tm2-spacing || status=1; \
	$(MAKE) --no-print-directory -k low-power-xcheck low-power-clock-tree low-power-check-floorplan-released \
	    || status=1; \
	exit $$status

# Lane gate rule of section 7 on the gated RTL with the released bench, the
# lockstep bench against the released RTL and the bench of the bank gates
low-power-gate-rule: low-power-src
	$(MAKE) --no-print-directory check-gating GATING_DIR=$(LOW_POWER_DIR)/gating GATING_RTL="$(LOW_POWER_RTL)"

low-power-function: low-power-gate-rule low-power-lockstep low-power-gating

# Every bad input of the revision's own checks and benches
low-power-bad-inputs: low-power-xcheck-bad low-power-clock-tree-bad low-power-lockstep-bad low-power-mutant-bad low-power-gating-bad \
    power-breakdown-bad

# The command on the layout, then the own checks that it does not make, the
# benches, and the proof of the final netlist against the gated RTL; the
# first failure sets the exit status. The proof against the released RTL,
# low-power-rtl-equivalence, ends undecided and stands apart.
low-power-signoff: low-power low-power-src
	status=0; \
	$(SIGNOFF) run $(LOW_POWER_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k low-power-own-checks low-power-function || status=1; \
	$(LOW_POWER_MAKE) equivalence-final || status=1; \
	exit $$status

.DEFAULT_GOAL := $(low_power_default_goal)
