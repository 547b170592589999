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

FLOW_COMMON     := flow/settings.tcl flow/common.tcl $(FUNC_SDC)
FLOW_ENV        := FLOW_BUILD=$(FLOW_DIR) FLOW_SDC=$(FUNC_SDC)

.PHONY: synth floorplan place check-floorplan equivalence early FORCE

# $(call content_stamp,STAMP): keeps STAMP's date unless its inputs changed
define content_stamp
@mkdir -p $(dir $(1))
@md5sum $(filter-out FORCE,$^) > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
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
	$(FLOW_ENV) FLOW_NETLIST=$(SYNTH_DIR)/warrigal_enc.v \
	    $$(call layout_stage,flow/$(1).tcl,$(FLOW_DIR)/$(1).log) \
	    || (tail -20 $(FLOW_DIR)/$(1).log; exit 1)
endef

$(eval $(call layout_rule,floorplan,$(SYNTH_DIR)/warrigal_enc.v))
$(eval $(call layout_rule,scan_swap,$(FLOW_DIR)/floorplan.odb))
$(eval $(call layout_rule,pins,$(FLOW_DIR)/scan_swap.odb))
$(eval $(call layout_rule,pdn,$(FLOW_DIR)/pins.odb))
$(eval $(call layout_rule,place,flow/scan_stitch.tcl flow/read_regions.tcl flow/read_registers.tcl $(FLOW_DIR)/pdn.odb))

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

.PHONY: cts route finish gds check-clock-tree check-floorplan-bad

cts: $(FLOW_DIR)/cts.odb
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

$(eval $(call late_rule,cts,cts,$(FLOW_DIR)/place.odb))
$(eval $(call late_rule,global_route,global_route,$(FLOW_DIR)/cts.odb))
$(eval $(call late_rule,detail_route,detail_route,$(FLOW_DIR)/global_route.odb))
$(eval $(call late_rule,final,finish,$(FLOW_DIR)/detail_route.odb))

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

VIEWS_DIR    := $(BUILD_DIR)/views
VIEW_STEM    := $(VIEWS_DIR)/warrigal_enc
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# Parasitics of each corner, as the finishing stage extracts them
parasitics_slow_1p08V_125C := $(FLOW_DIR)/final_slow.spef
parasitics_typ_1p20V_25C   := $(FLOW_DIR)/final.spef
parasitics_fast_1p32V_m40C := $(FLOW_DIR)/final_fast.spef
VIEW_PARASITICS := $(foreach corner,$(VIEW_CORNERS),$(parasitics_$(corner)))

VIEW_LIBS  := $(foreach corner,$(VIEW_CORNERS),$(VIEW_STEM)_$(corner).lib)
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_STEM)_$(corner).spef)
VIEW_FILES := $(VIEW_STEM).lef $(VIEW_LIBS) $(VIEW_STEM).v $(VIEW_STEM).gds $(VIEW_SPEFS) \
              $(VIEW_STEM)_func.sdc $(VIEW_STEM)_shift.sdc

.PHONY: views

views: $(VIEW_FILES)

# Written by the finishing stage beside its database
$(FLOW_DIR)/final.v $(VIEW_PARASITICS): $(FLOW_DIR)/final.odb ;

$(VIEWS_DIR)/views.md5: flow/views.tcl $(FLOW_COMMON) $(SHIFT_SDC) $(FLOW_DIR)/final.odb \
                        $(FLOW_DIR)/final.v $(FLOW_DIR)/final.gds $(VIEW_PARASITICS) FORCE
	$(call content_stamp,$@)

# $(call view_session,CORNER,ABSTRACT): the timing model of one corner, and
# the abstract where ABSTRACT names its file
define view_session
$(FLOW_ENV) FLOW_VIEWS=$(VIEWS_DIR) FLOW_CORNER=$(1) FLOW_SPEF=$(parasitics_$(1)) \
    FLOW_ABSTRACT=$(2) \
    $(call layout_stage,flow/views.tcl,$(VIEWS_DIR)/views_$(1).log) \
    || (rm -f $(VIEW_STEM)_$(1).lib $(2); tail -20 $(VIEWS_DIR)/views_$(1).log; exit 1)
endef

$(VIEW_STEM).lef $(VIEW_STEM)_slow_1p08V_125C.lib &: $(VIEWS_DIR)/views.md5
	$(call view_session,slow_1p08V_125C,$(VIEW_STEM).lef)

$(VIEW_STEM)_typ_1p20V_25C.lib $(VIEW_STEM)_fast_1p32V_m40C.lib: $(VIEW_STEM)_%.lib: $(VIEWS_DIR)/views.md5
	$(call view_session,$*,)

# Copies of the netlist, layout, parasitics and constraints
$(VIEW_STEM).v: $(VIEWS_DIR)/views.md5
	cp $(FLOW_DIR)/final.v $@

$(VIEW_STEM).gds: $(VIEWS_DIR)/views.md5
	cp $(FLOW_DIR)/final.gds $@

$(VIEW_SPEFS): $(VIEW_STEM)_%.spef: $(VIEWS_DIR)/views.md5
	cp $(parasitics_$*) $@

$(VIEW_STEM)_func.sdc: $(VIEWS_DIR)/views.md5
	cp $(FUNC_SDC) $@

$(VIEW_STEM)_shift.sdc: $(VIEWS_DIR)/views.md5
	cp $(SHIFT_SDC) $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-floorplan: $(FLOW_DIR)/place.odb
	CHECK_FLOORPLAN_DEF=$(FLOW_DIR)/floorplan.def CHECK_PLACED_DEF=$(FLOW_DIR)/place.def \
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
# modes; CLOCK_SLEW_LIMIT and CLOCK_SKEW_LIMIT in ns
CLOCK_SLEW_LIMIT ?= 0.6
CLOCK_SKEW_LIMIT ?= 0.6
CLOCK_TREE_DEF   ?= $(FLOW_DIR)/final.def

check-clock-tree: $(FLOW_DIR)/final.odb
	CHECK_CLOCK_DEF=$(CLOCK_TREE_DEF) CHECK_CLOCK_OUT=$(FLOW_DIR)/clock_tree \
	CHECK_CLOCK_MODES="func $(FUNC_SDC) shift $(SHIFT_SDC)" \
	CHECK_CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) CHECK_CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
	    $(LAYOUT_CHECK) scripts/check_clock_tree.tcl > $(FLOW_DIR)/check_clock_tree.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|CHECK CLOCK TREE)' $(FLOW_DIR)/check_clock_tree.log; exit $$status

equivalence: $(FLOW_DIR)/place.odb $(SYNTH_DIR)/warrigal_enc.v
	$(file >$(FLOW_DIR)/equivalence_job.yaml,$(equivalence_job))
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/in
	cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/in/stages
	$(call equivalence_reference,$(EQUIVALENCE_DIR)/in/reference.v,$(RTL_FILES),$(EQUIVALENCE_DIR)/reference.log) \
	    || (tail -20 $(EQUIVALENCE_DIR)/reference.log; exit 1)
	$(FLOW_ENV) FLOW_EQ_NETLIST=$(EQUIVALENCE_DIR)/in/netlist.v \
	    $(call layout_stage,flow/equivalence_netlist.tcl,$(EQUIVALENCE_DIR)/netlist.log) \
	    || (tail -20 $(EQUIVALENCE_DIR)/netlist.log; exit 1)
	cp $(FLOW_DIR)/equivalence_job.yaml $(EQUIVALENCE_DIR)/job.yaml
	$(call equivalence_check,$(EQUIVALENCE_DIR),$(abspath $(EQUIVALENCE_DIR))/equivalence.log) \
	    || (tail -30 $(abspath $(EQUIVALENCE_DIR))/equivalence.log; exit 1)
	tail -5 $(EQUIVALENCE_DIR)/equivalence.log

early: $(FLOW_DIR)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place.def

.DEFAULT_GOAL := $(flow_default_goal)
