# ============================================================================
# flow.mk  Synthesis, layout stages and their checks
# ============================================================================
#
# Command lines of the tools come from tools/tools.mk. A stage runs again when
# the content of one of its inputs changes: each stage keeps an md5 list of
# its inputs, which is rewritten only when it differs.

# The including Makefile keeps its own default goal
flow_default_goal := $(.DEFAULT_GOAL)

BUILD_DIR       ?= build
SYNTH_DIR       := $(BUILD_DIR)/synth
FLOW_DIR        := $(BUILD_DIR)/flow
EQUIVALENCE_DIR := $(FLOW_DIR)/equivalence
RTL_FILES       ?= $(sort $(wildcard rtl/*.sv))
FUNC_SDC        := constraints/func.sdc
SIGNOFF_CONFIG  ?= signoff/warrigal_enc.toml

# Revision whose settings the layout stages take: base, which the production
# ECO starts from, fast, the 150 MHz grade, compact, the compact outline,
# deep, the 512-record derivative on compact's settings, or low_power, the
# gated revision on the 150 MHz grade's settings, whose own settings come on
# top
FLOW_REVISION   ?= base
FLOW_SETTINGS   := flow/settings.tcl $(if $(filter deep,$(FLOW_REVISION)),flow/settings_compact.tcl) \
                   $(if $(filter low_power,$(FLOW_REVISION)),flow/settings_fast.tcl) \
                   $(if $(filter-out base,$(FLOW_REVISION)),flow/settings_$(FLOW_REVISION).tcl)

FLOW_COMMON     := $(FLOW_SETTINGS) flow/common.tcl $(FUNC_SDC)
FLOW_ENV        := FLOW_REVISION=$(FLOW_REVISION) FLOW_BUILD=$(FLOW_DIR) FLOW_SDC=$(FUNC_SDC)

# The compact and deep revisions hold their units to bands by placement
# regions, from a list of each cell's band made on the power grid's layout
BAND_GROUPS     := $(if $(filter compact deep,$(FLOW_REVISION)),$(FLOW_DIR)/band_groups.txt)

.PHONY: synth floorplan place check-floorplan equivalence equivalence-final early FORCE

# $(call content_stamp,STAMP): keeps STAMP's date unless its inputs changed
# Sign-off runs side by side with makes of their own, which may stamp the
# same stage at once, so each writes a file of its own first.
define content_stamp
@mkdir -p $(dir $(1))
@md5sum $(filter-out FORCE,$^) > $(1).new.$$$$; \
    if cmp -s $(1).new.$$$$ $(1); then rm $(1).new.$$$$; else mv -f $(1).new.$$$$ $(1); fi
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(SYNTH_DIR)/warrigal_enc.v

$(SYNTH_DIR)/synth.md5: tools/synth.tcl $(FUNC_SDC) $(RTL_FILES) FORCE
	$(call content_stamp,$@)

$(SYNTH_DIR)/warrigal_enc.v: $(SYNTH_DIR)/synth.md5
	rm -rf $(SYNTH_DIR)/stages
	$(call synthesize,$(SYNTH_DIR),$(FUNC_SDC),$(RTL_FILES),$(SYNTH_DIR)/synth.log) \
	    || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

floorplan: $(FLOW_DIR)/floorplan.odb
place: $(FLOW_DIR)/place_summary.rpt

# $(call layout_rule,STAGE,INPUTS)
define layout_rule
$(FLOW_DIR)/$(1).md5: flow/$(1).tcl $(FLOW_COMMON) $(2) FORCE
	$$(call content_stamp,$$@)

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).md5
	$(FLOW_ENV) FLOW_NETLIST=$(SYNTH_DIR)/warrigal_enc.v FLOW_BAND_GROUPS=$(FLOW_DIR)/band_groups.txt \
	    $$(call layout_stage,flow/$(1).tcl,$(FLOW_DIR)/$(1).log) \
	    || (tail -20 $(FLOW_DIR)/$(1).log; exit 1)
endef

$(eval $(call layout_rule,floorplan,$(SYNTH_DIR)/warrigal_enc.v))
$(eval $(call layout_rule,scan_swap,$(FLOW_DIR)/floorplan.odb))
$(eval $(call layout_rule,pins,$(FLOW_DIR)/scan_swap.odb))
$(eval $(call layout_rule,pdn,$(FLOW_DIR)/pins.odb))
$(eval $(call layout_rule,place,flow/scan_stitch.tcl flow/read_regions.tcl flow/read_registers.tcl \
    flow/read_register_pins.tcl flow/spare_cells.tcl flow/band_regions.tcl flow/reset_tree.tcl \
    flow/channels.tcl $(BAND_GROUPS) $(FLOW_DIR)/pdn.odb))

$(FLOW_DIR)/band_groups.txt: $(FLOW_DIR)/pdn.odb scripts/band_scope.py
	$(PYTHON_EXE) scripts/band_scope.py $(FLOW_DIR)/pdn.def $(BAND_SCOPE_LEFS) --groups $@ > $(FLOW_DIR)/band_groups.log 2>&1 \
	    || (rm -f $@; cat $(FLOW_DIR)/band_groups.log; exit 1)
	cat $(FLOW_DIR)/band_groups.log

# Placed timing, utilization, constraint checks and the picture
$(FLOW_DIR)/report.md5: flow/report.tcl flow/image.tcl $(FLOW_COMMON) $(FLOW_DIR)/place.odb FORCE
	$(call content_stamp,$@)

$(FLOW_DIR)/place_summary.rpt: $(FLOW_DIR)/report.md5
	$(FLOW_ENV) $(call layout_stage,flow/report.tcl,$(FLOW_DIR)/report.log) \
	    || (tail -20 $(FLOW_DIR)/report.log; exit 1)
	FLOW_BUILD=$(FLOW_DIR) QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/image.tcl > $(FLOW_DIR)/image.log 2>&1 \
	    || (tail -20 $(FLOW_DIR)/image.log; exit 1)
	cat $@

# ----------------------------------------------------------------------------
# Clock tree, routing and final views
# ----------------------------------------------------------------------------

# These stages time both modes at both corners
SHIFT_SDC   := constraints/shift.sdc
LATE_COMMON := $(FLOW_COMMON) flow/scenes.tcl $(SHIFT_SDC)
LATE_ENV    := $(FLOW_ENV) FLOW_SHIFT_SDC=$(SHIFT_SDC)
PYTHON_EXE  ?= python3

.PHONY: cts global-route route finish gds check-clock-tree check-floorplan-bad

cts: $(FLOW_DIR)/cts.odb
global-route: $(FLOW_DIR)/global_route.odb
route: $(FLOW_DIR)/detail_route.odb
finish: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.png
gds: $(FLOW_DIR)/final.gds

# $(call late_rule,DATABASE,SCRIPT,INPUTS); a stage that fails after saving
# loses its database, so that it runs again
define late_rule
$(FLOW_DIR)/$(1).md5: flow/$(2).tcl $(LATE_COMMON) $(3) FORCE
	$$(call content_stamp,$$@)

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).md5
	$(LATE_ENV) $$(call layout_stage,flow/$(2).tcl,$(FLOW_DIR)/$(2).log) \
	    || (rm -f $$@; tail -20 $(FLOW_DIR)/$(2).log; exit 1)
endef

$(eval $(call late_rule,cts,cts,$(FLOW_DIR)/place.odb flow/clock_leaf_rows.tcl))
$(eval $(call late_rule,global_route,global_route,$(FLOW_DIR)/cts.odb))
$(eval $(call late_rule,detail_route,detail_route,$(FLOW_DIR)/global_route.odb))
$(eval $(call late_rule,final,finish,$(FLOW_DIR)/detail_route.odb))

# Port budget references as the flow reads the constraints after the tree
# (a report; runs for each revision with a tree of its own: base, fast-,
# compact-)
.PHONY: tree-reference
tree-reference: $(FLOW_DIR)/cts.odb flow/tree_reference.tcl
	$(LATE_ENV) $(call layout_stage,flow/tree_reference.tcl,$(FLOW_DIR)/tree_reference.log) \
	    || (rm -f $(FLOW_DIR)/tree_reference.rpt; tail -20 $(FLOW_DIR)/tree_reference.log; exit 1)
	cat $(FLOW_DIR)/tree_reference.rpt

$(FLOW_DIR)/final.png: $(FLOW_DIR)/final.odb flow/final_image.tcl flow/settings.tcl
	FLOW_BUILD=$(FLOW_DIR) QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/final_image.tcl > $(FLOW_DIR)/final_image.log 2>&1 \
	    || (tail -20 $(FLOW_DIR)/final_image.log; exit 1)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(FLOW_DIR)/final_layout.txt $@ > $(FLOW_DIR)/gds.log 2>&1 \
	    || (rm -f $@; tail -20 $(FLOW_DIR)/gds.log; exit 1)
	tail -1 $(FLOW_DIR)/gds.log

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Views of each revision in $(VIEWS_DIR)/REVISION, from that revision's
# layout and mode constraints. The ECO revision's layout comes from eco.mk,
# the 150 MHz grade's from fast.mk, the lanes-off revisions' from
# lanes_off.mk, the compact revision's from compact.mk, compact_m1's from
# lane_status.mk, the deep derivative's from deep.mk and the low-power
# revision's from low_power.mk.
VIEWS_DIR      := $(BUILD_DIR)/views
VIEW_REVISIONS := base eco fast production_b fast_b compact compact_m1 deep low_power
VIEW_CORNERS   := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES     := func shift
STA_EXE        ?= sta

view_layout_base     := $(FLOW_DIR)
view_layout_eco      := $(BUILD_DIR)/eco
view_layout_fast     := $(BUILD_DIR)/fast/flow
view_layout_production_b := $(BUILD_DIR)/production_b
view_layout_fast_b   := $(BUILD_DIR)/fast_b
view_layout_compact  := $(BUILD_DIR)/compact/flow
view_layout_compact_m1 := $(BUILD_DIR)/compact_m1
view_layout_deep     := $(BUILD_DIR)/deep/flow
view_layout_low_power := $(BUILD_DIR)/low_power/flow
view_sdc_base_func   := $(FUNC_SDC)
view_sdc_base_shift  := $(SHIFT_SDC)
view_sdc_eco_func    := constraints/func_eco.sdc
view_sdc_eco_shift   := constraints/shift_eco.sdc
view_sdc_fast_func   := constraints/func_fast.sdc
view_sdc_fast_shift  := constraints/shift_fast.sdc
view_sdc_production_b_func  := constraints/func_eco.sdc
view_sdc_production_b_shift := constraints/shift_eco.sdc
view_sdc_fast_b_func        := constraints/func_fast.sdc
view_sdc_fast_b_shift       := constraints/shift_fast.sdc
view_sdc_compact_func       := constraints/func_eco.sdc
view_sdc_compact_shift      := constraints/shift_eco.sdc
view_sdc_compact_m1_func    := constraints/func_eco.sdc
view_sdc_compact_m1_shift   := constraints/shift_eco.sdc
view_sdc_deep_func          := constraints/func_eco.sdc
view_sdc_deep_shift         := constraints/shift_eco.sdc
view_sdc_low_power_func     := constraints/func_eco.sdc
view_sdc_low_power_shift    := constraints/shift_eco.sdc

# The ECO files source the base ones
view_sdc_inputs_base := $(FUNC_SDC) $(SHIFT_SDC)
view_sdc_inputs_eco  := $(FUNC_SDC) $(SHIFT_SDC) constraints/func_eco.sdc constraints/shift_eco.sdc
view_sdc_inputs_fast := constraints/func_fast.sdc constraints/shift_fast.sdc
view_sdc_inputs_production_b := $(view_sdc_inputs_eco)
view_sdc_inputs_fast_b       := $(view_sdc_inputs_fast)
view_sdc_inputs_compact      := $(view_sdc_inputs_eco)
view_sdc_inputs_compact_m1   := $(view_sdc_inputs_eco)
view_sdc_inputs_deep         := $(view_sdc_inputs_eco)
view_sdc_inputs_low_power    := $(view_sdc_inputs_eco)

# Parasitics of each corner, as the finishing stage extracts them
view_spef_slow_1p08V_125C := final_slow.spef
view_spef_typ_1p20V_25C   := final.spef
view_spef_fast_1p32V_m40C := final_fast.spef

# Libraries and parasitics with which a reader loads the hand-off SDC, at
# the slow corner for setup and hold and at the fast corner for hold; the
# deep derivative has libraries of its own for its 512-word SRAMs
VIEW_CHECK_CORNERS             := slow fast
view_check_liberty_slow        := $(SLOW_LIBERTY)
view_check_liberty_fast        := $(PLATFORM_VIEWS)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                                  $(KIT_VIEWS)/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
                                  $(KIT_VIEWS)/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib
view_check_liberty_slow_deep   := $(PLATFORM_VIEWS)/sg13g2_stdcell_slow_1p08V_125C.lib \
                                  $(KIT_VIEWS)/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
                                  $(KIT_VIEWS)/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
view_check_liberty_fast_deep   := $(PLATFORM_VIEWS)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                                  $(KIT_VIEWS)/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
                                  $(KIT_VIEWS)/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
view_check_spef_slow           := slow_1p08V_125C
view_check_spef_fast           := fast_1p32V_m40C

# Clock uncertainty of each revision in ns, hold and setup
view_hold_uncertainty_base     := 0.040
view_hold_uncertainty_eco      := 0.060
view_hold_uncertainty_fast     := 0.060
view_hold_uncertainty_production_b := 0.060
view_hold_uncertainty_fast_b   := 0.060
view_hold_uncertainty_compact  := 0.060
view_hold_uncertainty_compact_m1 := 0.060
view_hold_uncertainty_deep     := 0.060
view_hold_uncertainty_low_power := 0.060

# Layout settings that each revision's views and their checks read
view_settings_compact := compact
view_settings_compact_m1 := compact
view_settings_deep    := deep
view_settings_low_power := low_power
VIEW_SETUP_UNCERTAINTY         := 0.225

.PHONY: views check-views check-views-bad check-handoff-sdc-bad check-model-arcs-bad

views: $(addprefix views-,$(VIEW_REVISIONS))
check-views: $(addprefix check-views-,$(VIEW_REVISIONS))

# Written by the finishing stage beside its database
$(FLOW_DIR)/final.v $(addprefix $(FLOW_DIR)/,$(view_spef_slow_1p08V_125C) $(view_spef_typ_1p20V_25C) \
    $(view_spef_fast_1p32V_m40C)): $(FLOW_DIR)/final.odb ;

# $(call revision_views,REVISION)
define revision_views
views_dir_$(1)    := $(VIEWS_DIR)/$(1)
view_stem_$(1)    := $(VIEWS_DIR)/$(1)/warrigal_enc
view_layout_in_$(1) := $$(addprefix $(view_layout_$(1))/,final.odb final.v final.gds \
                       $$(foreach corner,$(VIEW_CORNERS),$$(view_spef_$$(corner))))
view_files_$(1)   := $$(view_stem_$(1)).lef $$(view_stem_$(1)).v $$(view_stem_$(1)).gds \
                     $$(foreach corner,$(VIEW_CORNERS),$$(view_stem_$(1))_$$(corner).lib $$(view_stem_$(1))_$$(corner).spef) \
                     $$(foreach mode,$(VIEW_MODES),$$(view_stem_$(1))_$$(mode).sdc)
view_env_$(1)     := FLOW_BUILD=$(view_layout_$(1)) FLOW_VIEWS=$(VIEWS_DIR)/$(1) \
                     FLOW_REVISION=$(or $(view_settings_$(1)),base)

.PHONY: views-$(1) check-views-$(1) check-handoff-sdc-$(1) check-model-arcs-$(1)

views-$(1): $$(view_files_$(1))

$(VIEWS_DIR)/$(1)/views.md5: flow/views.tcl flow/handoff_sdc.tcl $(FLOW_COMMON) \
                             $(view_sdc_inputs_$(1)) $$(view_layout_in_$(1)) FORCE
	$$(call content_stamp,$$@)

# Timing model of each corner, one corner a session, and the abstract with
# the slow one
$$(view_stem_$(1)).lef $$(view_stem_$(1))_slow_1p08V_125C.lib &: $(VIEWS_DIR)/$(1)/views.md5
	$$(call view_session,$(1),slow_1p08V_125C,$$(view_stem_$(1)).lef)

$$(view_stem_$(1))_typ_1p20V_25C.lib $$(view_stem_$(1))_fast_1p32V_m40C.lib: \
$$(view_stem_$(1))_%.lib: $(VIEWS_DIR)/$(1)/views.md5
	$$(call view_session,$(1),$$*,)

# Constraints of each mode, written from the timer after the tree
$$(foreach mode,$(VIEW_MODES),$$(view_stem_$(1))_$$(mode).sdc): \
$$(view_stem_$(1))_%.sdc: $(VIEWS_DIR)/$(1)/views.md5
	$$(view_env_$(1)) FLOW_SDC=$$(view_sdc_$(1)_$$*) FLOW_MODE=$$* FLOW_HANDOFF_SDC=$$@ \
	    $$(call layout_stage,flow/handoff_sdc.tcl,$(VIEWS_DIR)/$(1)/handoff_$$*.log) \
	    || (rm -f $$@; tail -20 $(VIEWS_DIR)/$(1)/handoff_$$*.log; exit 1)

# Copies of the netlist, layout and parasitics
$$(view_stem_$(1)).v: $(VIEWS_DIR)/$(1)/views.md5
	cp $(view_layout_$(1))/final.v $$@

$$(view_stem_$(1)).gds: $(VIEWS_DIR)/$(1)/views.md5
	cp $(view_layout_$(1))/final.gds $$@

$$(foreach corner,$(VIEW_CORNERS),$$(view_stem_$(1))_$$(corner).spef): \
$$(view_stem_$(1))_%.spef: $(VIEWS_DIR)/$(1)/views.md5
	cp $(view_layout_$(1))/$$(view_spef_$$*) $$@

# Checks of the written views
check-views-$(1): check-handoff-sdc-$(1) check-model-arcs-$(1) check-abstract-$(1)

check-handoff-sdc-$(1): $$(foreach mode,$(VIEW_MODES),$$(view_stem_$(1))_$$(mode).sdc) $$(view_stem_$(1)).v \
                        $$(foreach corner,$(VIEW_CHECK_CORNERS),$$(view_stem_$(1))_$$(view_check_spef_$$(corner)).spef)
	@status=0; \
	$$(foreach mode,$(VIEW_MODES),$$(foreach corner,$(VIEW_CHECK_CORNERS),$$(call handoff_sdc_check,$$(view_stem_$(1))_$$(mode).sdc,$$(mode),$(1),$$(corner),$(VIEWS_DIR)/$(1)/check_handoff_sdc_$$(mode)_$$(corner).log) || status=1;)) \
	exit $$$$status

check-model-arcs-$(1): $$(view_stem_$(1))_slow_1p08V_125C.lib
	$(PYTHON_EXE) scripts/check_model_arcs.py $$< > $(VIEWS_DIR)/$(1)/check_model_arcs.log 2>&1; \
	    status=$$$$?; grep -E '^(FAIL|CHECK MODEL ARCS)' $(VIEWS_DIR)/$(1)/check_model_arcs.log; exit $$$$status
endef

# $(call view_session,REVISION,CORNER,ABSTRACT): the timing model of one
# corner, and the abstract where ABSTRACT names its file
define view_session
$(view_env_$(1)) FLOW_SDC=$(view_sdc_$(1)_func) FLOW_CORNER=$(2) FLOW_SPEF=$(view_layout_$(1))/$(view_spef_$(2)) \
    FLOW_ABSTRACT=$(3) \
    $(call layout_stage,flow/views.tcl,$(VIEWS_DIR)/$(1)/views_$(2).log) \
    || (rm -f $(view_stem_$(1))_$(2).lib $(3); tail -20 $(VIEWS_DIR)/$(1)/views_$(2).log; exit 1)
endef

# $(call handoff_sdc_check,SDC,MODE,REVISION,CORNER,LOG): the SDC read into
# a fresh timer with only the views and the kit's libraries of one corner
define handoff_sdc_check
CHECK_SDC=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(4) CHECK_NETLIST=$(view_stem_$(3)).v \
CHECK_SPEF=$(view_stem_$(3))_$(view_check_spef_$(4)).spef \
CHECK_LIBERTY="$(or $(view_check_liberty_$(4)_$(3)),$(view_check_liberty_$(4)))" \
CHECK_HOLD_UNCERTAINTY=$(view_hold_uncertainty_$(3)) CHECK_SETUP_UNCERTAINTY=$(VIEW_SETUP_UNCERTAINTY) \
    $(STA_EXE) -no_init -exit scripts/check_handoff_sdc.tcl > $(5) 2>&1; \
    result=$$?; echo "$(notdir $(1)) $(4):"; grep -E '^(FAIL|CHECK HANDOFF SDC)' $(5) | head -20; [ $$result -eq 0 ]
endef

$(foreach revision,$(VIEW_REVISIONS),$(eval $(call revision_views,$(revision))))

# Bad inputs: the base functional SDC with the frame_valid output budget cut
# to 3.2 ns, read at the slow corner, and with a hold budget of 0.1 ns on
# rdo_valid, read at the fast corner, and a model with a combinational arc
# from a valid to a ready; every check must fail
check-handoff-sdc-bad: $(view_stem_base)_func.sdc $(view_stem_base).v \
                       $(foreach corner,$(VIEW_CHECK_CORNERS),$(view_stem_base)_$(view_check_spef_$(corner)).spef)
	$(PYTHON_EXE) tests/cases/make_handoff_sdc_bad.py max $< $(VIEWS_DIR)/base/handoff_bad_max.sdc
	$(PYTHON_EXE) tests/cases/make_handoff_sdc_bad.py min $< $(VIEWS_DIR)/base/handoff_bad_min.sdc
	@$(call handoff_sdc_check,$(VIEWS_DIR)/base/handoff_bad_max.sdc,func,base,slow,$(VIEWS_DIR)/base/check_handoff_sdc_bad_max.log); \
	    if [ $$? -eq 0 ]; then echo "check-handoff-sdc passed a bad setup budget"; exit 1; fi
	@$(call handoff_sdc_check,$(VIEWS_DIR)/base/handoff_bad_min.sdc,func,base,fast,$(VIEWS_DIR)/base/check_handoff_sdc_bad_min.log); \
	    if [ $$? -eq 0 ]; then echo "check-handoff-sdc passed a bad hold budget"; exit 1; fi

check-model-arcs-bad:
	@mkdir -p $(VIEWS_DIR)
	$(PYTHON_EXE) scripts/check_model_arcs.py tests/cases/model_combinational_ready.lib \
	    > $(VIEWS_DIR)/check_model_arcs_bad.log 2>&1; \
	    status=$$?; grep -E '^(FAIL|CHECK MODEL ARCS)' $(VIEWS_DIR)/check_model_arcs_bad.log; \
	    if [ $$status -eq 0 ]; then echo "check-model-arcs passed a bad input"; exit 1; fi

check-views-bad: check-handoff-sdc-bad check-model-arcs-bad check-abstract-bad

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The compact revision also compares its pins with a released layout's,
# which CHECK_RELEASED_DEF names
check-floorplan: $(FLOW_DIR)/place.odb
	CHECK_FLOORPLAN_DEF=$(FLOW_DIR)/floorplan.def CHECK_PLACED_DEF=$(FLOW_DIR)/place.def \
	$(if $(CHECK_RELEASED_DEF),CHECK_RELEASED_DEF=$(CHECK_RELEASED_DEF)) FLOW_REVISION=$(FLOW_REVISION) \
	$(if $(CHECK_TARGET_UTILIZATION),CHECK_TARGET_UTILIZATION=$(CHECK_TARGET_UTILIZATION)) \
	    $(LAYOUT_CHECK) scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(FAIL|CHECK FLOORPLAN)' $(FLOW_DIR)/check_floorplan.log; exit $$status

# Bad input: frame_valid under the keep-out; the check must fail
check-floorplan-bad: $(FLOW_DIR)/place.odb
	$(PYTHON_EXE) tests/cases/make_floorplan_bad.py $(FLOW_DIR)/place.def $(FLOW_DIR)/bad_pin.def
	CHECK_FLOORPLAN_DEF=$(FLOW_DIR)/floorplan.def CHECK_PLACED_DEF=$(FLOW_DIR)/bad_pin.def \
	    $(LAYOUT_CHECK) scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan_bad.log 2>&1; \
	    status=$$?; grep -E '^(FAIL|CHECK FLOORPLAN)' $(FLOW_DIR)/check_floorplan_bad.log; \
	    if [ $$status -eq 0 ]; then echo "check-floorplan passed a bad input"; exit 1; fi

# Clock-tree slew and skew on the final layout, at both corners in both
# modes; CLOCK_SLEW_LIMIT and CLOCK_SKEW_LIMIT in ns, and CLOCK_LEAD, where
# set, the window of the SRAM clock lead
CLOCK_SLEW_LIMIT ?= 0.6
CLOCK_SKEW_LIMIT ?= 0.6
CLOCK_TREE_DEF   ?= $(FLOW_DIR)/final.def

check-clock-tree: $(FLOW_DIR)/final.odb
	CHECK_CLOCK_DEF=$(CLOCK_TREE_DEF) CHECK_CLOCK_OUT=$(FLOW_DIR)/clock_tree \
	CHECK_CLOCK_MODES="func $(FUNC_SDC) shift $(SHIFT_SDC)" \
	CHECK_CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) CHECK_CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
	$(if $(CLOCK_LEAD),CHECK_CLOCK_LEAD="$(CLOCK_LEAD)") \
	    $(LAYOUT_CHECK) scripts/check_clock_tree.tcl > $(FLOW_DIR)/check_clock_tree.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|NOTE|CHECK CLOCK TREE)' $(FLOW_DIR)/check_clock_tree.log; exit $$status

# Bad input: the base constraints with 2 ns of wire delay into lane 1's
# 256x32 clock pin; the check must fail on the skew over every sink, with
# that pin as the latest
.PHONY: check-clock-tree-bad
check-clock-tree-bad: $(FLOW_DIR)/final.odb
	@if CHECK_CLOCK_DEF=$(CLOCK_TREE_DEF) CHECK_CLOCK_OUT=$(FLOW_DIR)/clock_tree_bad \
	    CHECK_CLOCK_MODES="func tests/cases/sram_clock_late.sdc" \
	    CHECK_CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) CHECK_CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
	    $(LAYOUT_CHECK) scripts/check_clock_tree.tcl > $(FLOW_DIR)/check_clock_tree_bad.log 2>&1; then \
	    echo "the clock-tree check passed an SRAM clocked late"; exit 1; fi
	grep -E '^(FAIL|NOTE|CHECK CLOCK TREE)' $(FLOW_DIR)/check_clock_tree_bad.log
	grep -qE '^FAIL .*clk skew .* to g_lane\[1\]\.u_lane\.u_event_buffer\.u_sram_map\.u_macro/A_CLK$$' \
	    $(FLOW_DIR)/check_clock_tree_bad.log

# $(call prove_against_rtl,FOLDER,DATABASE): the netlist of DATABASE proved
# equal to the RTL, with the synthesis stages as hints
define prove_against_rtl
$(file >$(1).yaml,$(equivalence_job))
rm -rf $(1)
mkdir -p $(1)/in
cp -r $(SYNTH_DIR)/stages $(1)/in/stages
$(call equivalence_reference,$(1)/in/reference.v,$(RTL_FILES),$(1)/reference.log) \
    || (tail -20 $(1)/reference.log; exit 1)
FLOW_EQ_DATABASE=$(2) FLOW_EQ_NETLIST=$(1)/in/netlist.v \
    $(call layout_stage,flow/equivalence_netlist.tcl,$(1)/netlist.log) \
    || (tail -20 $(1)/netlist.log; exit 1)
cp $(1).yaml $(1)/job.yaml
$(call equivalence_check,$(1),$(abspath $(1))/equivalence.log) \
    || (tail -30 $(abspath $(1))/equivalence.log; exit 1)
tail -5 $(1)/equivalence.log
endef

# The placed netlist in CI, and the final one in the sign-off run
equivalence: $(FLOW_DIR)/place.odb $(SYNTH_DIR)/warrigal_enc.v
	$(call prove_against_rtl,$(EQUIVALENCE_DIR),$(FLOW_DIR)/place.odb)

equivalence-final: $(FLOW_DIR)/final.odb $(SYNTH_DIR)/warrigal_enc.v
	$(call prove_against_rtl,$(FLOW_DIR)/equivalence_final,$(FLOW_DIR)/final.odb)

early: $(FLOW_DIR)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place.def

.DEFAULT_GOAL := $(flow_default_goal)
