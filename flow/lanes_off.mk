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

fast_b_start          := $(FAST_DIR)/flow
fast_b_settings       := fast
fast_b_sdc            := constraints/func_fast.sdc
fast_b_shift          := constraints/shift_fast.sdc
fast_b_config         := signoff/warrigal_enc_fast_b.toml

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

# A stage that fails loses its database, so that it runs again
$(BUILD_DIR)/%/final.odb: $(BUILD_DIR)/%/eco.md5
	rm -f $@
	$(call lanes_off_stage,$*,flow/lanes_off_edit.tcl,edit)
	$(call lanes_off_stage,$*,flow/lanes_off_route.tcl,route)
	$(PYTHON_EXE) flow/splice_nets.py $(BUILD_DIR)/$*/edit.def $(BUILD_DIR)/$*/routed.def \
	    $(BUILD_DIR)/$*/touched.txt $(BUILD_DIR)/$*/spliced.def
	$(call lanes_off_stage,$*,flow/lanes_off_final.tcl,final) || (rm -f $@; exit 1)
	cat $(BUILD_DIR)/$*/changed_paths.rpt

$(BUILD_DIR)/%/final.gds: $(BUILD_DIR)/%/final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(BUILD_DIR)/$*/final_layout.txt $@ > $(BUILD_DIR)/$*/gds.log 2>&1 \
	    || (rm -f $@; tail -20 $(BUILD_DIR)/$*/gds.log; exit 1)
	tail -1 $(BUILD_DIR)/$*/gds.log

$(BUILD_DIR)/%/final.png: $(BUILD_DIR)/%/final.odb flow/final_image.tcl flow/settings.tcl
	FLOW_BUILD=$(BUILD_DIR)/$* QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/final_image.tcl > $(BUILD_DIR)/$*/final_image.log 2>&1 \
	    || (tail -20 $(BUILD_DIR)/$*/final_image.log; exit 1)

.DEFAULT_GOAL := $(lanes_off_default_goal)
