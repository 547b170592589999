# ============================================================================
# lanes_off.mk  Lanes disabled at reset: patched sources and B revisions
# ============================================================================

# The including Makefile keeps its own default goal
lanes_off_default_goal := $(.DEFAULT_GOAL)

LANES_OFF_DIR     := $(BUILD_DIR)/lanes_off
LANES_OFF_SRC     := $(LANES_OFF_DIR)/src
LANES_OFF_PATCHES := $(wildcard eco/lanes_off/*.patch)
LANES_OFF_SOURCES := $(wildcard rtl/*.sv model/*.sv tb/*.sv)

.PHONY: lanes-off-src

# ----------------------------------------------------------------------------
# Patched copies of the RTL, the reference model and the testbench
# ----------------------------------------------------------------------------

# The released files stay as they are. A patch that does not apply cleanly
# stops the build.
lanes-off-src: $(LANES_OFF_SRC)/.patched

$(LANES_OFF_SRC)/.patched: $(LANES_OFF_PATCHES) $(LANES_OFF_SOURCES)
	rm -rf $(LANES_OFF_SRC)
	mkdir -p $(LANES_OFF_SRC)
	cp -r rtl model tb $(LANES_OFF_SRC)/
	for patch in $(LANES_OFF_PATCHES); do \
	    patch -d $(LANES_OFF_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# ----------------------------------------------------------------------------
# Patched RTL, synthesized: the reference netlist of the proofs only
# ----------------------------------------------------------------------------

LANES_OFF_SYNTH := $(LANES_OFF_DIR)/synth
LANES_OFF_RTL   := $(addprefix $(LANES_OFF_SRC)/,$(RTL_FILES))

.PHONY: lanes-off-synth
lanes-off-synth: $(LANES_OFF_SYNTH)/warrigal_enc.v

$(LANES_OFF_RTL): $(LANES_OFF_SRC)/.patched ;

$(LANES_OFF_SYNTH)/synth.md5: tools/synth.tcl $(FUNC_SDC) $(LANES_OFF_RTL) FORCE
	$(call content_stamp,$@)

$(LANES_OFF_SYNTH)/warrigal_enc.v: $(LANES_OFF_SYNTH)/synth.md5
	rm -rf $(LANES_OFF_SYNTH)/stages
	$(call synthesize,$(LANES_OFF_SYNTH),$(FUNC_SDC),$(LANES_OFF_RTL),$(LANES_OFF_SYNTH)/synth.log) \
	    || (tail -20 $(LANES_OFF_SYNTH)/synth.log; exit 1)

# ----------------------------------------------------------------------------
# Revisions: name, start layout folder, revision of the settings, constraints
# ----------------------------------------------------------------------------

LANES_OFF_REVISIONS := production_b fast_b

production_b_start    := $(ECO_DIR)
production_b_settings := base
production_b_sdc      := constraints/func_eco.sdc
production_b_shift    := constraints/shift_eco.sdc
production_b_config   := signoff/warrigal_enc_production_b.toml

production_b_floorplan := $(FLOW_DIR)/floorplan.def
production_b_scan      := $(FLOW_DIR)/scan_chains.rpt
production_b_make       = $(MAKE) --no-print-directory

fast_b_start          := $(FAST_DIR)/flow
fast_b_settings       := fast
fast_b_sdc            := constraints/func_fast.sdc
fast_b_shift          := constraints/shift_fast.sdc
fast_b_config         := signoff/warrigal_enc_fast_b.toml
fast_b_floorplan      := $(FAST_DIR)/flow/floorplan.def
fast_b_scan           := $(FAST_DIR)/flow/scan_chains.rpt
fast_b_make            = $(FAST_MAKE)

LANES_OFF_COMMON := flow/lanes_off_common.tcl flow/eco_common.tcl flow/scenes.tcl flow/common.tcl \
                    flow/settings.tcl flow/settings_fast.tcl flow/channels.tcl

# $(call lanes_off_env,REVISION)
lanes_off_env = FLOW_REVISION=$($(1)_settings) FLOW_BUILD=$($(1)_start) FLOW_ECO=$(BUILD_DIR)/$(1) \
                FLOW_SDC=$($(1)_sdc) FLOW_SHIFT_SDC=$($(1)_shift) LANES_OFF_OUT=$(BUILD_DIR)/$(1)

# ----------------------------------------------------------------------------
# Scope on the start layouts
# ----------------------------------------------------------------------------

.PHONY: $(addsuffix -scope,$(LANES_OFF_REVISIONS))

$(addsuffix -scope,$(LANES_OFF_REVISIONS)): %-scope: $(BUILD_DIR)/%/scope.rpt

$(BUILD_DIR)/production_b/scope.rpt: $(ECO_DIR)/final.odb
$(BUILD_DIR)/fast_b/scope.rpt: $(FAST_DIR)/flow/final.odb
$(addprefix $(BUILD_DIR)/,$(addsuffix /scope.rpt,$(LANES_OFF_REVISIONS))): \
        $(BUILD_DIR)/%/scope.rpt: flow/lanes_off_scope.tcl $(LANES_OFF_COMMON)
	@mkdir -p $(dir $@)
	$(call lanes_off_env,$*) $(call layout_stage,flow/lanes_off_scope.tcl,$(BUILD_DIR)/$*/scope.log) \
	    || (rm -f $@; tail -20 $(BUILD_DIR)/$*/scope.log; exit 1)
	tail -20 $@

# ----------------------------------------------------------------------------
# ECO stage: edit, route with the other nets held, splice, final views
# ----------------------------------------------------------------------------

# $(call lanes_off_stage,REVISION,SCRIPT,LOG_NAME)
lanes_off_stage = $(call lanes_off_env,$(1)) $(call layout_stage,$(2),$(BUILD_DIR)/$(1)/$(3).log) \
                  || (tail -20 $(BUILD_DIR)/$(1)/$(3).log; exit 1)

.PHONY: $(LANES_OFF_REVISIONS)
$(LANES_OFF_REVISIONS): %: $(BUILD_DIR)/%/final.gds $(BUILD_DIR)/%/final.png

$(BUILD_DIR)/production_b/eco.md5: $(ECO_DIR)/final.odb
$(BUILD_DIR)/fast_b/eco.md5: $(FAST_DIR)/flow/final.odb
$(addprefix $(BUILD_DIR)/,$(addsuffix /eco.md5,$(LANES_OFF_REVISIONS))): $(BUILD_DIR)/%/eco.md5: \
        flow/lanes_off_edit.tcl flow/lanes_off_route.tcl flow/lanes_off_final.tcl flow/splice_nets.py \
        $(LANES_OFF_COMMON) FORCE
	$(call content_stamp,$@)

LANES_OFF_LAYOUTS := $(addprefix $(BUILD_DIR)/,$(LANES_OFF_REVISIONS))

# A stage that fails loses its database, so that it runs again
$(addsuffix /final.odb,$(LANES_OFF_LAYOUTS)): $(BUILD_DIR)/%/final.odb: $(BUILD_DIR)/%/eco.md5
	rm -f $@
	$(call lanes_off_stage,$*,flow/lanes_off_edit.tcl,edit)
	$(call lanes_off_stage,$*,flow/lanes_off_route.tcl,route)
	$(PYTHON_EXE) flow/splice_nets.py $(BUILD_DIR)/$*/edit.def $(BUILD_DIR)/$*/routed.def \
	    $(BUILD_DIR)/$*/touched.txt $(BUILD_DIR)/$*/spliced.def
	$(call lanes_off_stage,$*,flow/lanes_off_final.tcl,final) || (rm -f $@; exit 1)
	cat $(BUILD_DIR)/$*/changed_paths.rpt

# Written by the final session beside its database
LANES_OFF_FILES := final.def final.v final_layout.txt final_slow.spef final.spef final_fast.spef
$(foreach layout,$(LANES_OFF_LAYOUTS),$(eval $(addprefix $(layout)/,$(LANES_OFF_FILES)): $(layout)/final.odb ;))

$(addsuffix /final.gds,$(LANES_OFF_LAYOUTS)): $(BUILD_DIR)/%/final.gds: $(BUILD_DIR)/%/final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(BUILD_DIR)/$*/final_layout.txt $@ > $(BUILD_DIR)/$*/gds.log 2>&1 \
	    || (rm -f $@; tail -20 $(BUILD_DIR)/$*/gds.log; exit 1)
	tail -1 $(BUILD_DIR)/$*/gds.log

$(addsuffix /final.png,$(LANES_OFF_LAYOUTS)): $(BUILD_DIR)/%/final.png: $(BUILD_DIR)/%/final.odb \
        flow/final_image.tcl flow/settings.tcl
	FLOW_BUILD=$(BUILD_DIR)/$* QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/final_image.tcl > $(BUILD_DIR)/$*/final_image.log 2>&1 \
	    || (tail -20 $(BUILD_DIR)/$*/final_image.log; exit 1)

# ----------------------------------------------------------------------------
# Own checks of a B revision
# ----------------------------------------------------------------------------

LANES_OFF_CHECKS := own-checks compare compare-bad equivalence equivalence-released signoff
.PHONY: lanes-off-gating lanes-off-xcheck-rtl production_b-changes production_b-changes-bad production_b-limits \
        $(foreach check,$(LANES_OFF_CHECKS),$(addsuffix -$(check),$(LANES_OFF_REVISIONS)))

# The function of both B revisions: lane gates and four-state outputs on
# the patched RTL with the patched bench, whose own tests come in a file
# ahead of its top, and with the AXI reset in a quiet gap as a third run
LANES_OFF_GATING_BENCH := $(addprefix $(LANES_OFF_SRC)/,$(filter-out tb/warrigal_enc_tb.sv tb/warrigal_enc_gating_tb.sv,$(GATING_BENCH)) \
                          tb/tb_lanes_off.sv tb/warrigal_enc_tb.sv tb/warrigal_enc_gating_tb.sv)

lanes-off-gating: lanes-off-src
	$(MAKE) --no-print-directory check-gating GATING_DIR=$(LANES_OFF_DIR)/gating \
	    GATING_RTL="$(LANES_OFF_RTL)" GATING_BENCH="$(LANES_OFF_GATING_BENCH)" \
	    GATING_RUNS="gating enables reset_gating"

.PHONY: lanes-off-function lanes-off-test
lanes-off-function: lanes-off-gating lanes-off-xcheck-rtl

# CI: lock, design rules and the patched bench on the patched RTL
lanes-off-test: lanes-off-src
	$(SIGNOFF) run $(production_b_config) --only lock,design,bench --out $(BUILD_DIR)/signoff_test_b

lanes-off-xcheck-rtl: lanes-off-src
	@mkdir -p $(LANES_OFF_DIR)/xcheck
	$(call xcheck,$(LANES_OFF_DIR)/xcheck,$(LANES_OFF_RTL))

# Scan flush, four-state, hold cells, keep-out and TopMetal2 of the final
# files with the start revision's chains and floorplan; clock-tree slew and
# skew in both modes at both corners; floorplan and pins, read from the
# placement alone (the keep-out check reads the routing)
$(addsuffix -own-checks,$(LANES_OFF_REVISIONS)): %-own-checks: $(BUILD_DIR)/%/final.gds
	status=0; \
	$($*_make) -k check-scan-flush check-xcheck-netlist check-hold-buffers check-keepout \
	    check-tm2-spacing CHECK_STAGE=$* CHECK_NETLIST=$(abspath $(BUILD_DIR)/$*/final.v) \
	    CHECK_DEF=$(abspath $(BUILD_DIR)/$*/final.def) CHECK_GDS=$(abspath $(BUILD_DIR)/$*/final.gds) \
	    FLOORPLAN_DEF=$(abspath $($*_floorplan)) SCAN_REPORT=$(abspath $($*_scan)) || status=1; \
	CHECK_CLOCK_DEF=$(BUILD_DIR)/$*/final.def CHECK_CLOCK_OUT=$(BUILD_DIR)/$*/clock_tree \
	CHECK_CLOCK_MODES="func $($*_sdc) shift $($*_shift)" \
	CHECK_CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) CHECK_CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
	    $(LAYOUT_CHECK) scripts/check_clock_tree.tcl > $(BUILD_DIR)/$*/check_clock_tree.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|NOTE|CHECK CLOCK TREE)' $(BUILD_DIR)/$*/check_clock_tree.log; \
	$(PYTHON_EXE) scripts/strip_routing.py $(BUILD_DIR)/$*/final.def $(BUILD_DIR)/$*/placement.def \
	    || status=1; \
	CHECK_FLOORPLAN_DEF=$($*_floorplan) CHECK_PLACED_DEF=$(BUILD_DIR)/$*/placement.def \
	    $(LAYOUT_CHECK) scripts/check_floorplan.tcl > $(BUILD_DIR)/$*/check_floorplan.log 2>&1 || status=1; \
	grep -E '^(FAIL|CHECK FLOORPLAN)' $(BUILD_DIR)/$*/check_floorplan.log; \
	exit $$status

# Mask layers and clock wires against the start layout. The change adds
# inverters in place of fill, so cells of those kinds may differ.
LANES_OFF_FORM  := fallback
LANES_OFF_CELLS := sg13g2_inv_1,sg13g2_fill_*

# $(call compare_layers,START_GDS,END_GDS,LOG)
compare_layers = $(PYTHON_EXE) scripts/compare_gds_layers.py $(1) $(2) --form $(LANES_OFF_FORM) \
                 --allow-cells '$(LANES_OFF_CELLS)' > $(3) 2>&1

$(addsuffix -compare,$(LANES_OFF_REVISIONS)): %-compare: $(BUILD_DIR)/%/final.gds
	status=0; \
	$(call compare_layers,$($*_start)/final.gds,$(BUILD_DIR)/$*/final.gds,$(BUILD_DIR)/$*/compare_layers.log) \
	    || status=1; \
	cat $(BUILD_DIR)/$*/compare_layers.log; \
	$(PYTHON_EXE) scripts/compare_clock_wires.py $($*_start)/final.def $(BUILD_DIR)/$*/final.def \
	    > $(BUILD_DIR)/$*/compare_clock_wires.log 2>&1 || status=1; \
	cat $(BUILD_DIR)/$*/compare_clock_wires.log; \
	exit $$status

# Bad inputs: an Activ box in the top cell, and a clock wire moved a track
$(addsuffix -compare-bad,$(LANES_OFF_REVISIONS)): %-compare-bad: $(BUILD_DIR)/%/final.gds
	$(PYTHON_EXE) tests/cases/make_gds_layer_bad.py $(BUILD_DIR)/$*/final.gds $(BUILD_DIR)/$*/layer_bad.gds warrigal_enc
	$(PYTHON_EXE) tests/cases/make_clock_wire_bad.py $(BUILD_DIR)/$*/final.def $(BUILD_DIR)/$*/clock_bad.def
	if $(call compare_layers,$($*_start)/final.gds,$(BUILD_DIR)/$*/layer_bad.gds,$(BUILD_DIR)/$*/compare_layers_bad.log); \
	    then echo "the layer comparison passed a bad input"; exit 1; fi
	grep -E '^(FAIL|COMPARE)' $(BUILD_DIR)/$*/compare_layers_bad.log
	if $(PYTHON_EXE) scripts/compare_clock_wires.py $($*_start)/final.def $(BUILD_DIR)/$*/clock_bad.def \
	    > $(BUILD_DIR)/$*/compare_clock_wires_bad.log 2>&1; then \
	    echo "the clock-wire comparison passed a bad input"; exit 1; fi
	grep -E '^(FAIL|COMPARE)' $(BUILD_DIR)/$*/compare_clock_wires_bad.log

# Cells changed against the base, the production ECO's included, within the
# production budget. The inverters of this change are other cells than the
# production ECO may add, so they are named.
LANES_OFF_NAMED := lane_enable_*_inv_*

production_b-changes: $(BUILD_DIR)/production_b/final.odb
	@ECO_NAMED_ADDED='$(LANES_OFF_NAMED)' \
	    $(call eco_changes,$(BUILD_DIR)/production_b/final.def,$(BUILD_DIR)/production_b/changes.log); \
	grep -E '^named' $(BUILD_DIR)/production_b/changes.log; exit $$status

# The production margins, 60 ps of hold and 0.8 ns on signal nets, in each
# mode and corner, which the configuration cannot state
production_b-limits: $(BUILD_DIR)/production_b/final.odb
	@failed=0; \
	$(foreach scene,$(ECO_LIMIT_SCENES),$(call eco_limits,$(BUILD_DIR)/production_b,$(word 1,$(subst :, ,$(scene))),$(word 2,$(subst :, ,$(scene))),$(word 3,$(subst :, ,$(scene))),$(BUILD_DIR)/production_b/limits_$(word 1,$(subst :, ,$(scene)))_$(word 3,$(subst :, ,$(scene))).log);) \
	if [ $$failed -ne 0 ]; then echo "CHECK ECO LIMITS: FAIL"; exit 1; fi; \
	echo "CHECK ECO LIMITS: PASS"

production_b-changes-bad: $(BUILD_DIR)/production_b/final.odb
	$(PYTHON_EXE) tests/cases/make_eco_changes_bad.py $(BUILD_DIR)/production_b/final.def \
	    $(BUILD_DIR)/production_b/changes_bad.def
	@ECO_NAMED_ADDED='$(LANES_OFF_NAMED)' \
	    $(call eco_changes,$(BUILD_DIR)/production_b/changes_bad.def,$(BUILD_DIR)/production_b/changes_bad.log); \
	    if [ $$status -eq 0 ]; then echo "check-eco-changes passed a bad input"; exit 1; fi

# ----------------------------------------------------------------------------
# Proofs: equal to the patched RTL, and unequal to the released RTL
# ----------------------------------------------------------------------------

# $(call prove_lanes_off,FOLDER,DATABASE,STAGES,RTL_FILES)
define prove_lanes_off
$(file >$(1).yaml,$(equivalence_job))
rm -rf $(1)
mkdir -p $(1)/in
cp -r $(3) $(1)/in/stages
$(call equivalence_reference,$(1)/in/reference.v,$(4),$(1)/reference.log) \
    || (tail -20 $(1)/reference.log; exit 1)
FLOW_EQ_DATABASE=$(2) FLOW_EQ_NETLIST=$(1)/in/netlist.v \
    $(call layout_stage,flow/equivalence_netlist.tcl,$(1)/netlist.log) \
    || (tail -20 $(1)/netlist.log; exit 1)
cp $(1).yaml $(1)/job.yaml
endef

$(addsuffix -equivalence,$(LANES_OFF_REVISIONS)): %-equivalence: $(BUILD_DIR)/%/final.odb \
        $(LANES_OFF_SYNTH)/warrigal_enc.v
	$(call prove_lanes_off,$(BUILD_DIR)/$*/equivalence,$(BUILD_DIR)/$*/final.odb,$(LANES_OFF_SYNTH)/stages,$(LANES_OFF_RTL))
	$(call equivalence_check,$(BUILD_DIR)/$*/equivalence,$(abspath $(BUILD_DIR)/$*/equivalence/equivalence.log)) \
	    || (tail -30 $(BUILD_DIR)/$*/equivalence/equivalence.log; exit 1)
	tail -5 $(BUILD_DIR)/$*/equivalence/equivalence.log

# The same proof against the released RTL must fail
$(addsuffix -equivalence-released,$(LANES_OFF_REVISIONS)): %-equivalence-released: $(BUILD_DIR)/%/final.odb \
        $(SYNTH_DIR)/warrigal_enc.v
	$(call prove_lanes_off,$(BUILD_DIR)/$*/equivalence_released,$(BUILD_DIR)/$*/final.odb,$(SYNTH_DIR)/stages,$(RTL_FILES))
	if $(call equivalence_check,$(BUILD_DIR)/$*/equivalence_released,$(abspath $(BUILD_DIR)/$*/equivalence_released/equivalence.log)); then \
	    echo "the netlist proved equal to the released RTL"; exit 1; fi
	tail -30 $(BUILD_DIR)/$*/equivalence_released/equivalence.log

# ----------------------------------------------------------------------------
# Sign-off of a B revision
# ----------------------------------------------------------------------------

# The command, then the own checks that it does not make; the first failure
# sets the exit status
LANES_OFF_SIGNOFF_THREADS ?= 8

$(addsuffix -signoff,$(LANES_OFF_REVISIONS)): %-signoff: $(BUILD_DIR)/%/final.gds lanes-off-src \
        $(LANES_OFF_SYNTH)/warrigal_enc.v
	status=0; \
	$(SIGNOFF) run $($*_config) -D build=$(BUILD_DIR) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k $*-own-checks $*-compare $*-equivalence \
	    $(if $(filter production_b,$*),production_b-changes production_b-limits) || status=1; \
	exit $$status

.DEFAULT_GOAL := $(lanes_off_default_goal)
