# ============================================================================
# deep.mk  Deep derivative: 512-record event buffers
# ============================================================================

# The including Makefile keeps its own default goal
deep_default_goal := $(.DEFAULT_GOAL)

DEEP_DIR     := $(BUILD_DIR)/deep
DEEP_SRC     := $(DEEP_DIR)/src
DEEP_PATCHES := $(wildcard variants/deep/*.patch)
DEEP_FUZZ    := 2
DEEP_CONFIG  := signoff/warrigal_enc_deep.toml

# The deep RTL has the 512-word wrappers in place of the 256-word ones
DEEP_RTL_FILES := $(sort $(filter-out rtl/sram_256x32.sv rtl/sram_256x64.sv,$(RTL_FILES)) \
                         rtl/sram_512x32.sv rtl/sram_512x64.sv)

.PHONY: deep-src deep-rtl-src deep-test

# ----------------------------------------------------------------------------
# Thrice-patched copies: the lane-status copies with the deep patches
# ----------------------------------------------------------------------------

deep-src: $(DEEP_SRC)/.patched

$(DEEP_SRC)/.patched: $(LANE_STATUS_SRC)/.patched $(DEEP_PATCHES)
	rm -rf $(DEEP_SRC)
	mkdir -p $(DEEP_SRC)
	cp -r $(LANE_STATUS_SRC)/rtl $(LANE_STATUS_SRC)/model $(LANE_STATUS_SRC)/tb $(DEEP_SRC)/
	for patch in $(DEEP_PATCHES); do \
	    patch -d $(DEEP_SRC) -p1 --forward --fuzz=$(DEEP_FUZZ) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# ----------------------------------------------------------------------------
# Thrice-patched RTL alone, for synthesis, layout, proofs and the RTL checks
# ----------------------------------------------------------------------------

DEEP_RTL_DIR  := $(DEEP_DIR)/rtl_src
DEEP_RTL      := $(addprefix $(DEEP_RTL_DIR)/,$(DEEP_RTL_FILES))

deep-rtl-src: $(DEEP_RTL_DIR)/.patched

$(DEEP_RTL_DIR)/.patched: $(LANE_STATUS_RTL_DIR)/.patched variants/deep/rtl.patch
	rm -rf $(DEEP_RTL_DIR)
	mkdir -p $(DEEP_RTL_DIR)
	cp -r $(LANE_STATUS_RTL_DIR)/rtl $(DEEP_RTL_DIR)/
	patch -d $(DEEP_RTL_DIR) -p1 --forward --fuzz=$(DEEP_FUZZ) --no-backup-if-mismatch < variants/deep/rtl.patch
	touch $@

$(DEEP_RTL): $(DEEP_RTL_DIR)/.patched ;

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

# CI: lock, design rules and the thrice-patched bench on the thrice-patched
# RTL
deep-test: deep-src
	$(SIGNOFF) run $(DEEP_CONFIG) --only lock,design,bench --out $(BUILD_DIR)/signoff_test_deep

# ----------------------------------------------------------------------------
# Layout in its own build folder
# ----------------------------------------------------------------------------

# The deep revision runs the rules of flow.mk, checks.mk and the Makefile
# once more in its own folder, on the thrice-patched RTL, with the
# production constraints and the settings of flow/settings_deep.tcl on top
# of compact's. Any target TARGET of those files is deep-TARGET here, such
# as deep-place or deep-check-floorplan.
DEEP_SDC       := constraints/func_eco.sdc
DEEP_SHIFT_SDC := constraints/shift_eco.sdc
DEEP_MAKE       = $(MAKE) --no-print-directory BUILD_DIR=$(DEEP_DIR) FLOW_REVISION=deep SRAM_WORDS=512 \
                  FUNC_SDC=$(DEEP_SDC) SHIFT_SDC=$(DEEP_SHIFT_SDC) RTL_FILES="$(DEEP_RTL)" \
                  CONFIG=$(DEEP_CONFIG) SIGNOFF_CONFIG=$(DEEP_CONFIG)

.PHONY: deep deep-layout

deep: deep-gds deep-finish

deep-%: deep-rtl-src
	$(DEEP_MAKE) $*

# The layout files that the hand-off views read, made by the deep
# revision's own make, which must not take this rule again
ifeq ($(FLOW_REVISION),base)
$(addprefix $(DEEP_DIR)/flow/,final.odb final.v final.gds final_slow.spef final.spef final_fast.spef): deep-layout ;

deep-layout: deep-rtl-src
	$(DEEP_MAKE) finish gds
endif

# ----------------------------------------------------------------------------
# Bands
# ----------------------------------------------------------------------------

# Cell area of each unit in each band and the signals across each macro row
# by channel, at placement and on the final layout. Every band must be
# about 75% dense at most, which the check holds at DEEP_BAND_LIMIT percent.
DEEP_BAND_LIMIT ?= 76
DEEP_BAND_LEFS  := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
                   $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
                   $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
deep_band_check = $(PYTHON_EXE) scripts/band_scope.py $(1) $(DEEP_BAND_LEFS) --band-limit $(DEEP_BAND_LIMIT) \
                  --limit-bands top,middle,bottom > $(2) 2>&1; status=$$?; cat $(2); exit $$status

.PHONY: deep-bands deep-bands-placed deep-bands-bad
deep-bands-placed: deep-rtl-src
	$(DEEP_MAKE) $(DEEP_DIR)/flow/place.odb
	$(call deep_band_check,$(DEEP_DIR)/flow/place.def,$(DEEP_DIR)/flow/bands_placed.rpt)

deep-bands: deep-layout
	$(call deep_band_check,$(DEEP_DIR)/flow/final.def,$(DEEP_DIR)/flow/bands_final.rpt)

# Bad input: 4,000 bottom-band cells put in the top band; the check must
# fail
deep-bands-bad: deep-rtl-src
	$(DEEP_MAKE) $(DEEP_DIR)/flow/place.odb
	$(PYTHON_EXE) tests/cases/make_band_bad.py $(DEEP_DIR)/flow/place.def $(DEEP_DIR)/flow/bands_bad.def 900 4000
	if $(PYTHON_EXE) scripts/band_scope.py $(DEEP_DIR)/flow/bands_bad.def $(DEEP_BAND_LEFS) \
	    --band-limit $(DEEP_BAND_LIMIT) --limit-bands top,middle,bottom > $(DEEP_DIR)/flow/bands_bad.rpt 2>&1; then \
	    echo "the band check passed a bad input"; exit 1; fi
	grep -E '^(FAIL|BAND SCOPE)' $(DEEP_DIR)/flow/bands_bad.rpt

# ----------------------------------------------------------------------------
# Paths by class
# ----------------------------------------------------------------------------

# SRAM reads and inputs with the read-path slack of each macro, resets, the
# merger's loop, ports, read registers, reset distribution, the SRAM clock
# lead and hold cells, after the tree on placement estimates and on the
# final extracted layout
.PHONY: deep-report
deep-report: deep-layout flow/fast_scope.tcl
	@mkdir -p $(DEEP_DIR)/report_cts $(DEEP_DIR)/report
	FLOW_SCOPE_STAGE=cts FLOW_REVISION=deep FLOW_BUILD=$(DEEP_DIR)/flow FLOW_SDC=$(DEEP_SDC) \
	FLOW_SHIFT_SDC=$(DEEP_SHIFT_SDC) FLOW_SCOPE=$(DEEP_DIR)/report_cts \
	    $(call layout_stage,flow/fast_scope.tcl,$(DEEP_DIR)/report_cts/scope.log) \
	    || (rm -f $(DEEP_DIR)/report_cts/scope.rpt; tail -20 $(DEEP_DIR)/report_cts/scope.log; exit 1)
	FLOW_REVISION=deep FLOW_BUILD=$(DEEP_DIR)/flow FLOW_SDC=$(DEEP_SDC) \
	FLOW_SHIFT_SDC=$(DEEP_SHIFT_SDC) FLOW_SCOPE=$(DEEP_DIR)/report \
	    $(call layout_stage,flow/fast_scope.tcl,$(DEEP_DIR)/report/scope.log) \
	    || (rm -f $(DEEP_DIR)/report/scope.rpt; tail -20 $(DEEP_DIR)/report/scope.log; exit 1)
	head -40 $(DEEP_DIR)/report/scope.rpt

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------

# Floorplan, pins, chains and spare cells of the deep placement, with the
# top- and bottom-edge pins held to compact's places and the left edge to
# its order, then the band densities
.PHONY: deep-check-floorplan deep-check-floorplan-bad
deep-check-floorplan: compact-place deep-rtl-src
	$(DEEP_MAKE) check-floorplan CHECK_RELEASED_DEF=$(abspath $(COMPACT_DIR)/flow/place.def)
	$(MAKE) --no-print-directory deep-bands-placed

# Bad inputs: the die too high for 950 um, a column pin a track off
# compact's place, a spare group without its mux, three groups in five
# removed, which leaves points out of reach, and four in five, which leaves
# too little area. Each must fail with its own message.
DEEP_BAD_CASES := die_height:die.height pin_moved:released.at.x group_short:spare.group.0.holds \
                  groups_removed:from.the.nearest.spare.group groups_thinned:of.cell.area

deep-check-floorplan-bad: compact-place deep-rtl-src
	$(DEEP_MAKE) $(DEEP_DIR)/flow/place.odb
	@status=0; \
	for item in $(DEEP_BAD_CASES); do \
	    case=$${item%%:*}; expected=$${item#*:}; \
	    bad=$(DEEP_DIR)/flow/bad_$$case.def; log=$(DEEP_DIR)/flow/check_floorplan_bad_$$case.log; \
	    $(PYTHON_EXE) tests/cases/make_compact_floorplan_bad.py $$case $(DEEP_DIR)/flow/place.def $$bad 950 || exit 1; \
	    if CHECK_FLOORPLAN_DEF=$(DEEP_DIR)/flow/floorplan.def CHECK_PLACED_DEF=$$bad \
	        CHECK_RELEASED_DEF=$(abspath $(COMPACT_DIR)/flow/place.def) FLOW_REVISION=deep \
	        $(LAYOUT_CHECK) scripts/check_floorplan.tcl > $$log 2>&1; then \
	        echo "check-floorplan passed the bad input $$case"; status=1; \
	    elif ! grep -E "^FAIL .*$$expected" $$log; then \
	        echo "check-floorplan failed the bad input $$case without the message $$expected"; status=1; \
	    fi; \
	done; \
	$(MAKE) --no-print-directory deep-bands-bad || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Function, views and sign-off
# ----------------------------------------------------------------------------

# Lane clock gates and four-state outputs on the thrice-patched RTL with the
# thrice-patched bench
DEEP_GATING_BENCH := $(addprefix $(DEEP_SRC)/,$(filter-out tb/warrigal_enc_tb.sv tb/warrigal_enc_gating_tb.sv,$(GATING_BENCH)) \
                     tb/tb_lanes_off.sv tb/tb_lane_status.sv tb/tb_deep.sv tb/warrigal_enc_tb.sv tb/warrigal_enc_gating_tb.sv)

.PHONY: deep-function deep-gating deep-xcheck-rtl deep-own-checks
deep-function: deep-gating deep-xcheck-rtl

deep-gating: deep-src deep-rtl-src
	$(MAKE) --no-print-directory check-gating SRAM_WORDS=512 GATING_DIR=$(DEEP_DIR)/gating \
	    GATING_RTL="$(DEEP_RTL)" GATING_BENCH="$(DEEP_GATING_BENCH)" GATING_RUNS="gating enables reset_gating"

deep-xcheck-rtl: deep-rtl-src
	$(MAKE) --no-print-directory check-xcheck-rtl SRAM_WORDS=512 CHECKS_DIR=$(DEEP_DIR)/checks RTL_FILES="$(DEEP_RTL)"

# Spare-cell list, a view of the deep derivative
views-deep: $(VIEWS_DIR)/deep/warrigal_enc_spares.txt

$(VIEWS_DIR)/deep/warrigal_enc_spares.txt: $(DEEP_DIR)/flow/final.odb scripts/spare_list.py
	@mkdir -p $(dir $@)
	$(PYTHON_EXE) scripts/spare_list.py $(DEEP_DIR)/flow/final.def $@

# Scan flush, four-state netlist, hold cells, keep-out and TopMetal2 of the
# final files; clock-tree slew, skew and SRAM clock lead in both modes at
# both corners; floorplan, pins, chains, spares and band densities
DEEP_CLOCK_LEAD := 0.5 1.5

deep-own-checks: deep-layout
	status=0; \
	$(DEEP_MAKE) -k check-scan-flush check-xcheck-netlist check-hold-buffers check-keepout check-tm2-spacing \
	    check-clock-tree CLOCK_LEAD="$(DEEP_CLOCK_LEAD)" || status=1; \
	$(MAKE) --no-print-directory deep-check-floorplan deep-bands || status=1; \
	exit $$status

# Bad input: the production constraints with 2 ns of wire delay into lane
# 1's 512x32 clock pin, which puts it after its read registers; the
# clock-tree check must fail on that lead
.PHONY: deep-clock-lead-bad
deep-clock-lead-bad: deep-layout
	@if CHECK_CLOCK_DEF=$(DEEP_DIR)/flow/final.def CHECK_CLOCK_OUT=$(DEEP_DIR)/flow/clock_tree_bad \
	    CHECK_CLOCK_MODES="func tests/cases/lead_latency_bad.sdc" CHECK_CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) \
	    CHECK_CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) CHECK_CLOCK_LEAD="$(DEEP_CLOCK_LEAD)" FLOW_REVISION=deep \
	    $(LAYOUT_CHECK) scripts/check_clock_tree.tcl > $(DEEP_DIR)/flow/check_clock_lead_bad.log 2>&1; then \
	    echo "the clock-tree check passed a bad lead"; exit 1; fi
	grep -E '^(FAIL|CHECK CLOCK TREE)' $(DEEP_DIR)/flow/check_clock_lead_bad.log
	grep -qF 'lead of g_lane\[1\].u_lane.u_event_buffer.u_sram_map.u_macro' $(DEEP_DIR)/flow/check_clock_lead_bad.log

# The command on the deep layout, then the own checks that it does not make,
# the proof of the final netlist against the thrice-patched RTL with scan
# held off and the spare cells left as they are, and the lane gate rule;
# the first failure sets the exit status
.PHONY: deep-signoff
deep-signoff: deep deep-src
	status=0; \
	$(SIGNOFF) run $(DEEP_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k deep-own-checks deep-function || status=1; \
	$(DEEP_MAKE) equivalence-final || status=1; \
	exit $$status

.DEFAULT_GOAL := $(deep_default_goal)
