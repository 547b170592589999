# ============================================================================
# compact.mk  The compact outline in its own build folder
# ============================================================================

# The including Makefile keeps its own default goal
compact_default_goal := $(.DEFAULT_GOAL)

# The compact revision runs the rules of flow.mk, checks.mk and the Makefile
# once more in its own folder, on the patched RTL of the lanes-off function,
# with the production constraints and the settings of
# flow/settings_compact.tcl. Any target TARGET of those files is
# compact-TARGET here, such as compact-place or compact-own-checks.
COMPACT_DIR       := $(BUILD_DIR)/compact
COMPACT_CONFIG    := signoff/warrigal_enc_compact.toml
COMPACT_SDC       := constraints/func_eco.sdc
COMPACT_SHIFT_SDC := constraints/shift_eco.sdc
COMPACT_RTL       := $(addprefix $(LANES_OFF_SRC)/,$(RTL_FILES))
COMPACT_MAKE       = $(MAKE) --no-print-directory BUILD_DIR=$(COMPACT_DIR) FLOW_REVISION=compact \
                     FUNC_SDC=$(COMPACT_SDC) SHIFT_SDC=$(COMPACT_SHIFT_SDC) RTL_FILES="$(COMPACT_RTL)" \
                     CONFIG=$(COMPACT_CONFIG) SIGNOFF_CONFIG=$(COMPACT_CONFIG)

.PHONY: compact compact-scope compact-signoff

compact: compact-gds compact-finish

compact-%: lanes-off-src
	$(COMPACT_MAKE) $*

# The layout files that the hand-off views read, made by the compact
# revision's own make, which must not take this rule again
ifeq ($(FLOW_REVISION),base)
$(addprefix $(COMPACT_DIR)/flow/,final.odb final.v final.gds final_slow.spef final.spef final_fast.spef): compact-layout ;

.PHONY: compact-layout
compact-layout: lanes-off-src
	$(COMPACT_MAKE) finish gds
endif

# ----------------------------------------------------------------------------
# Band scope
# ----------------------------------------------------------------------------

# Cell area of each unit in each band, and the signals across each macro
# row by channel: $(call band_scope,DEF,REPORT[,LIMITS])
BAND_SCOPE_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
                   $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_$(SRAM_WORDS)x32_c2_bm_bist.lef \
                   $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_$(SRAM_WORDS)x64_c2_bm_bist.lef
band_scope = $(PYTHON_EXE) scripts/band_scope.py $(1) $(BAND_SCOPE_LEFS) $(3) > $(2) 2>&1; \
             status=$$?; cat $(2); exit $$status

# The released production layout, read before the compact floorplan
compact-scope: $(ECO_DIR)/final.def scripts/band_scope.py
	@mkdir -p $(COMPACT_DIR)
	$(call band_scope,$(ECO_DIR)/final.def,$(COMPACT_DIR)/scope_production.rpt)

# The compact layout at placement and at the end. The final layout's bands
# above row B must be about 70% dense at most, which the check holds at
# COMPACT_BAND_LIMIT percent.
COMPACT_BAND_LIMIT ?= 71
.PHONY: compact-bands compact-bands-placed
compact-bands-placed: lanes-off-src
	$(COMPACT_MAKE) $(COMPACT_DIR)/flow/place.odb
	$(call band_scope,$(COMPACT_DIR)/flow/place.def,$(COMPACT_DIR)/flow/bands_placed.rpt)

compact-bands: compact-layout
	$(call band_scope,$(COMPACT_DIR)/flow/final.def,$(COMPACT_DIR)/flow/bands_final.rpt,--band-limit $(COMPACT_BAND_LIMIT))

# Bad input: a thousand bottom-band cells put in the top band; the check
# must fail
.PHONY: compact-bands-bad
compact-bands-bad: compact-layout
	$(PYTHON_EXE) tests/cases/make_band_bad.py $(COMPACT_DIR)/flow/final.def $(COMPACT_DIR)/flow/bands_bad.def 760
	if $(PYTHON_EXE) scripts/band_scope.py $(COMPACT_DIR)/flow/bands_bad.def $(BAND_SCOPE_LEFS) \
	    --band-limit $(COMPACT_BAND_LIMIT) > $(COMPACT_DIR)/flow/bands_bad.rpt 2>&1; then \
	    echo "the band check passed a bad input"; exit 1; fi
	grep -E '^(FAIL|BAND SCOPE)' $(COMPACT_DIR)/flow/bands_bad.rpt

# Paths by class (SRAM reads and inputs, resets, the merger's loop, ports),
# read registers, reset distribution, clock tree and hold cells, after the
# tree on placement estimates and on the final extracted layout
.PHONY: compact-report
compact-report: compact-layout flow/fast_scope.tcl
	@mkdir -p $(COMPACT_DIR)/report_cts $(COMPACT_DIR)/report
	FLOW_SCOPE_STAGE=cts FLOW_REVISION=compact FLOW_BUILD=$(COMPACT_DIR)/flow FLOW_SDC=$(COMPACT_SDC) \
	FLOW_SHIFT_SDC=$(COMPACT_SHIFT_SDC) FLOW_SCOPE=$(COMPACT_DIR)/report_cts \
	    $(call layout_stage,flow/fast_scope.tcl,$(COMPACT_DIR)/report_cts/scope.log) \
	    || (rm -f $(COMPACT_DIR)/report_cts/scope.rpt; tail -20 $(COMPACT_DIR)/report_cts/scope.log; exit 1)
	FLOW_REVISION=compact FLOW_BUILD=$(COMPACT_DIR)/flow FLOW_SDC=$(COMPACT_SDC) \
	FLOW_SHIFT_SDC=$(COMPACT_SHIFT_SDC) FLOW_SCOPE=$(COMPACT_DIR)/report \
	    $(call layout_stage,flow/fast_scope.tcl,$(COMPACT_DIR)/report/scope.log) \
	    || (rm -f $(COMPACT_DIR)/report/scope.rpt; tail -20 $(COMPACT_DIR)/report/scope.log; exit 1)
	head -40 $(COMPACT_DIR)/report/scope.rpt

# ----------------------------------------------------------------------------
# Spare-cell list, a view of the compact revision
# ----------------------------------------------------------------------------

views-compact: $(VIEWS_DIR)/compact/warrigal_enc_spares.txt

$(VIEWS_DIR)/compact/warrigal_enc_spares.txt: $(COMPACT_DIR)/flow/final.odb scripts/spare_list.py
	@mkdir -p $(dir $@)
	$(PYTHON_EXE) scripts/spare_list.py $(COMPACT_DIR)/flow/final.def $@

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The command on the compact layout, then the own checks that it does not
# make and the proof of the final netlist against the patched RTL, with
# scan held off and the spare cells left as they are; the first failure
# sets the exit status. The lane clock-gate rule of this function runs on
# the patched RTL in lanes-off-function, as for the lanes-off revisions.
compact-signoff: compact
	status=0; \
	$(SIGNOFF) run $(COMPACT_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(COMPACT_MAKE) -k check-scan-flush check-xcheck-netlist check-hold-buffers check-keepout \
	    check-tm2-spacing check-clock-tree equivalence-final || status=1; \
	$(MAKE) --no-print-directory compact-check-floorplan compact-bands || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------

# Floorplan, pins and chains of the compact placement, with the top- and
# bottom-edge pins held to the released base layout's
.PHONY: compact-check-floorplan compact-check-floorplan-bad
compact-check-floorplan: $(FLOW_DIR)/place.odb lanes-off-src
	$(COMPACT_MAKE) check-floorplan CHECK_RELEASED_DEF=$(abspath $(FLOW_DIR)/place.def)

# Bad inputs, one for each part that the compact revision adds: the die
# too high, a column pin a track off its released place, a spare group
# without its mux, and three groups in five removed. Each must fail with
# its own message.
COMPACT_BAD_CASES := die_height:die.height pin_moved:released.at.x group_short:spare.group.0.holds \
                     groups_removed:from.the.nearest.spare.group groups_removed:of.cell.area

compact-check-floorplan-bad: $(FLOW_DIR)/place.odb lanes-off-src
	$(COMPACT_MAKE) $(COMPACT_DIR)/flow/place.odb
	@status=0; \
	for item in $(COMPACT_BAD_CASES); do \
	    case=$${item%%:*}; expected=$${item#*:}; \
	    bad=$(COMPACT_DIR)/flow/bad_$$case.def; log=$(COMPACT_DIR)/flow/check_floorplan_bad_$$case.log; \
	    $(PYTHON_EXE) tests/cases/make_compact_floorplan_bad.py $$case $(COMPACT_DIR)/flow/place.def $$bad || exit 1; \
	    if CHECK_FLOORPLAN_DEF=$(COMPACT_DIR)/flow/floorplan.def CHECK_PLACED_DEF=$$bad \
	        CHECK_RELEASED_DEF=$(abspath $(FLOW_DIR)/place.def) FLOW_REVISION=compact \
	        $(LAYOUT_CHECK) scripts/check_floorplan.tcl > $$log 2>&1; then \
	        echo "check-floorplan passed the bad input $$case"; status=1; \
	    elif ! grep -E "^FAIL .*$$expected" $$log; then \
	        echo "check-floorplan failed the bad input $$case without the message $$expected"; status=1; \
	    fi; \
	done; \
	exit $$status

.DEFAULT_GOAL := $(compact_default_goal)
