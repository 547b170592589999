# ============================================================================
# lane_status.mk  Lane status and revision register on the compact layout
# ============================================================================

# The including Makefile keeps its own default goal
lane_status_default_goal := $(.DEFAULT_GOAL)

LANE_STATUS_DIR     := $(BUILD_DIR)/lane_status
LANE_STATUS_SRC     := $(LANE_STATUS_DIR)/src
LANE_STATUS_PATCHES := $(wildcard eco/lane_status/*.patch)
LANE_STATUS_CONFIG  := signoff/warrigal_enc_compact_m1.toml

.PHONY: lane-status-src lane-status-synth lane-status-test

# ----------------------------------------------------------------------------
# Twice-patched copies: the lanes-off copies with the lane-status patches
# ----------------------------------------------------------------------------

lane-status-src: $(LANE_STATUS_SRC)/.patched

$(LANE_STATUS_SRC)/.patched: $(LANES_OFF_SRC)/.patched $(LANE_STATUS_PATCHES)
	rm -rf $(LANE_STATUS_SRC)
	mkdir -p $(LANE_STATUS_SRC)
	cp -r $(LANES_OFF_SRC)/rtl $(LANES_OFF_SRC)/model $(LANES_OFF_SRC)/tb $(LANE_STATUS_SRC)/
	for patch in $(LANE_STATUS_PATCHES); do \
	    patch -d $(LANE_STATUS_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# ----------------------------------------------------------------------------
# Twice-patched RTL alone, for synthesis, proofs and the RTL checks, so that
# a change of the bench patches leaves it as it is
# ----------------------------------------------------------------------------

LANE_STATUS_RTL_DIR := $(LANE_STATUS_DIR)/rtl_src
LANE_STATUS_RTL     := $(addprefix $(LANE_STATUS_RTL_DIR)/,$(RTL_FILES))
LANE_STATUS_SYNTH   := $(LANE_STATUS_DIR)/synth

$(LANE_STATUS_RTL_DIR)/.patched: $(LANES_OFF_SRC)/.patched eco/lane_status/rtl.patch
	rm -rf $(LANE_STATUS_RTL_DIR)
	mkdir -p $(LANE_STATUS_RTL_DIR)
	cp -r $(LANES_OFF_SRC)/rtl $(LANE_STATUS_RTL_DIR)/
	patch -d $(LANE_STATUS_RTL_DIR) -p1 --forward --no-backup-if-mismatch < eco/lane_status/rtl.patch
	touch $@

lane-status-synth: $(LANE_STATUS_SYNTH)/warrigal_enc.v

$(LANE_STATUS_RTL): $(LANE_STATUS_RTL_DIR)/.patched ;

$(LANE_STATUS_SYNTH)/synth.md5: tools/synth.tcl $(FUNC_SDC) $(LANE_STATUS_RTL) FORCE
	$(call content_stamp,$@)

$(LANE_STATUS_SYNTH)/warrigal_enc.v: $(LANE_STATUS_SYNTH)/synth.md5
	rm -rf $(LANE_STATUS_SYNTH)/stages
	$(call synthesize,$(LANE_STATUS_SYNTH),$(FUNC_SDC),$(LANE_STATUS_RTL),$(LANE_STATUS_SYNTH)/synth.log) \
	    || (tail -20 $(LANE_STATUS_SYNTH)/synth.log; exit 1)

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

# CI: lock, design rules and the twice-patched bench on the twice-patched RTL
lane-status-test: lane-status-src
	$(SIGNOFF) run $(LANE_STATUS_CONFIG) --only lock,design,bench --out $(BUILD_DIR)/signoff_test_m1

.DEFAULT_GOAL := $(lane_status_default_goal)

# ----------------------------------------------------------------------------
# Layout of compact_m1: the compact final database with spare gates joined
# ----------------------------------------------------------------------------

COMPACT_M1_DIR   := $(BUILD_DIR)/compact_m1
COMPACT_M1_START := $(COMPACT_DIR)/flow
COMPACT_M1_GATES := eco/lane_status/gates.txt
COMPACT_M1_ENV    = FLOW_REVISION=compact FLOW_BUILD=$(COMPACT_M1_START) FLOW_ECO=$(COMPACT_M1_DIR) \
                    FLOW_SDC=$(COMPACT_SDC) FLOW_SHIFT_SDC=$(COMPACT_SHIFT_SDC) \
                    LANE_STATUS_GATES=$(COMPACT_M1_GATES) LANE_STATUS_OUT=$(COMPACT_M1_DIR) \
                    FLOW_ROUTE_METAL_ONLY='$(ROUTE_METAL_ONLY)'

# $(call compact_m1_stage,SCRIPT,LOG_NAME)
compact_m1_stage = $(COMPACT_M1_ENV) $(call layout_stage,$(1),$(COMPACT_M1_DIR)/$(2).log) \
                   || (tail -20 $(COMPACT_M1_DIR)/$(2).log; exit 1)

.PHONY: compact_m1 compact_m1-scope compact_m1-image
compact_m1-scope: $(COMPACT_M1_DIR)/scope.rpt

COMPACT_M1_COMMON := flow/eco_common.tcl flow/scenes.tcl flow/common.tcl flow/settings.tcl \
                     flow/settings_compact.tcl flow/channels.tcl

$(COMPACT_M1_DIR)/scope.md5: $(COMPACT_M1_START)/final.odb flow/lane_status_scope.tcl $(COMPACT_M1_COMMON) FORCE
	$(call content_stamp,$@)

$(COMPACT_M1_DIR)/scope.rpt: $(COMPACT_M1_DIR)/scope.md5
	@mkdir -p $(COMPACT_M1_DIR)
	$(call compact_m1_stage,flow/lane_status_scope.tcl,scope) || (rm -f $@; exit 1)
	head -60 $@

# ----------------------------------------------------------------------------
# ECO stage: gate list, routing of the new wiring alone, splice, final views
# ----------------------------------------------------------------------------

compact_m1: $(COMPACT_M1_DIR)/final.gds $(COMPACT_M1_DIR)/final.png

$(COMPACT_M1_DIR)/eco.md5: $(COMPACT_M1_START)/final.odb $(COMPACT_M1_GATES) flow/lane_status_edit.tcl \
        flow/lane_status_route.tcl flow/lane_status_final.tcl flow/splice_branches.py $(COMPACT_M1_COMMON) FORCE
	$(call content_stamp,$@)

# A stage that fails loses its database, so that it runs again
$(COMPACT_M1_DIR)/final.odb: $(COMPACT_M1_DIR)/eco.md5
	rm -f $@
	$(call compact_m1_stage,flow/lane_status_edit.tcl,edit)
	$(call compact_m1_stage,flow/lane_status_route.tcl,route)
	$(PYTHON_EXE) flow/splice_branches.py $(COMPACT_M1_DIR)/edit.def $(COMPACT_M1_DIR)/routed.def \
	    $(COMPACT_M1_DIR)/reroute.txt $(COMPACT_M1_DIR)/branch.txt $(COMPACT_M1_DIR)/released.txt \
	    $(COMPACT_M1_DIR)/spliced.def \
	    > $(COMPACT_M1_DIR)/splice.log 2>&1 || (cat $(COMPACT_M1_DIR)/splice.log; exit 1)
	tail -1 $(COMPACT_M1_DIR)/splice.log
	$(call compact_m1_stage,flow/lane_status_final.tcl,final) || (rm -f $@; exit 1)
	cat $(COMPACT_M1_DIR)/changed_paths.rpt

COMPACT_M1_FILES := final.def final.v final_layout.txt final_slow.spef final.spef final_fast.spef
$(addprefix $(COMPACT_M1_DIR)/,$(COMPACT_M1_FILES)): $(COMPACT_M1_DIR)/final.odb ;

$(COMPACT_M1_DIR)/final.gds: $(COMPACT_M1_DIR)/final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(COMPACT_M1_DIR)/final_layout.txt $@ > $(COMPACT_M1_DIR)/gds.log 2>&1 \
	    || (rm -f $@; tail -20 $(COMPACT_M1_DIR)/gds.log; exit 1)
	tail -1 $(COMPACT_M1_DIR)/gds.log

$(COMPACT_M1_DIR)/final.png: $(COMPACT_M1_DIR)/final.odb flow/final_image.tcl flow/settings.tcl
	FLOW_BUILD=$(COMPACT_M1_DIR) QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/final_image.tcl > $(COMPACT_M1_DIR)/final_image.log 2>&1 \
	    || (tail -20 $(COMPACT_M1_DIR)/final_image.log; exit 1)

# ----------------------------------------------------------------------------
# Bad inputs of the edit script and the splice
# ----------------------------------------------------------------------------

# Each list must be refused with its own message, and with no output written
LANE_STATUS_BAD_CASES := not_spare:is.not.a.spare.cell new_instance:no.instance missing_pin:has.no.pin \
                         used_spare:is.already.used and_term_tied:left.on.tie.net \
                         two_drivers:more.than.one.driver no_driver:has.no.driver no_load:new.net.*has.no.load \
                         unloaded_output:which.has.no.load driver_moved:loads.and.no.driver \
                         output_open:output.*is.open net_typo:must.begin.with clock_net:is.a.clock.net

.PHONY: compact_m1-edit-bad compact_m1-splice-bad
compact_m1-edit-bad: $(COMPACT_M1_START)/final.odb flow/lane_status_edit.tcl
	@status=0; \
	for item in $(LANE_STATUS_BAD_CASES); do \
	    case=$${item%%:*}; expected=$${item#*:}; \
	    out=$(COMPACT_M1_DIR)/edit_bad/$$case; log=$$out.log; \
	    rm -rf $$out $$log; mkdir -p $(COMPACT_M1_DIR)/edit_bad; \
	    if FLOW_REVISION=compact FLOW_BUILD=$(COMPACT_M1_START) FLOW_SDC=$(COMPACT_SDC) \
	        LANE_STATUS_GATES=tests/cases/lane_status_gates_$$case.txt LANE_STATUS_OUT=$$out \
	        $(call layout_stage,flow/lane_status_edit.tcl,$$log); then \
	        echo "the edit script took the bad list $$case"; status=1; \
	    elif ! grep -E "^FAIL .*$$expected" $$log; then \
	        echo "the edit script refused $$case without the message $$expected"; status=1; \
	    elif [ -e $$out ]; then \
	        echo "the edit script wrote $$out for the bad list $$case"; status=1; \
	    fi; \
	done; \
	exit $$status

# A start wire of a joined net moved by a track, and a Metal5 wire added to
# a routed net; the splice must refuse both
compact_m1-splice-bad: $(COMPACT_M1_DIR)/final.odb
	@status=0; \
	for item in moved:start.wiring.moved raised:new.wiring.on.a.held.layer; do \
	    case=$${item%%:*}; expected=$${item#*:}; log=$(COMPACT_M1_DIR)/splice_bad_$$case.log; \
	    $(PYTHON_EXE) tests/cases/make_splice_bad.py $$case $(COMPACT_M1_DIR)/edit.def $(COMPACT_M1_DIR)/routed.def \
	        $(COMPACT_M1_DIR)/branch.txt $(COMPACT_M1_DIR)/reroute.txt $(COMPACT_M1_DIR)/routed_bad.def || exit 1; \
	    if $(PYTHON_EXE) flow/splice_branches.py $(COMPACT_M1_DIR)/edit.def $(COMPACT_M1_DIR)/routed_bad.def \
	        $(COMPACT_M1_DIR)/reroute.txt $(COMPACT_M1_DIR)/branch.txt $(COMPACT_M1_DIR)/released.txt \
	        $(COMPACT_M1_DIR)/spliced_bad.def > $$log 2>&1; then \
	        echo "the splice took the bad input $$case"; status=1; \
	    elif ! grep -E "^FAIL .*$$expected" $$log; then \
	        echo "the splice refused $$case without the message $$expected"; status=1; \
	    fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Own checks of compact_m1
# ----------------------------------------------------------------------------

.PHONY: compact_m1-own-checks compact_m1-check-floorplan compact_m1-check-floorplan-bad compact_m1-compare \
        compact_m1-compare-bad compact_m1-equivalence compact_m1-equivalence-compact lane-status-function \
        compact_m1-signoff

# Scan flush, four-state, hold cells, keep-out and TopMetal2 of the final
# files with the compact chains and floorplan; clock-tree slew and skew in
# both modes at both corners; floorplan, pins and spare cells
compact_m1-own-checks: $(COMPACT_M1_DIR)/final.gds lanes-off-src
	status=0; \
	$(COMPACT_MAKE) -k check-scan-flush check-xcheck-netlist check-hold-buffers check-keepout \
	    check-tm2-spacing CHECK_STAGE=compact_m1 CHECK_NETLIST=$(abspath $(COMPACT_M1_DIR)/final.v) \
	    CHECK_DEF=$(abspath $(COMPACT_M1_DIR)/final.def) CHECK_GDS=$(abspath $(COMPACT_M1_DIR)/final.gds) \
	    FLOORPLAN_DEF=$(abspath $(COMPACT_M1_START)/floorplan.def) \
	    SCAN_REPORT=$(abspath $(COMPACT_M1_START)/scan_chains.rpt) || status=1; \
	CHECK_CLOCK_DEF=$(COMPACT_M1_DIR)/final.def CHECK_CLOCK_OUT=$(COMPACT_M1_DIR)/clock_tree \
	CHECK_CLOCK_MODES="func $(COMPACT_SDC) shift $(COMPACT_SHIFT_SDC)" \
	CHECK_CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) CHECK_CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) FLOW_REVISION=compact \
	    $(LAYOUT_CHECK) scripts/check_clock_tree.tcl > $(COMPACT_M1_DIR)/check_clock_tree.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|NOTE|CHECK CLOCK TREE)' $(COMPACT_M1_DIR)/check_clock_tree.log; \
	$(MAKE) --no-print-directory compact_m1-check-floorplan || status=1; \
	exit $$status

# The floorplan check of the compact revision on the final placement, with
# the spare cells of the gate list allowed to be used; it names and counts
# them and reports the reach of the groups whose logic gates are all free
compact_m1-check-floorplan: $(COMPACT_M1_DIR)/final.odb $(FLOW_DIR)/place.odb
	$(PYTHON_EXE) scripts/strip_routing.py $(COMPACT_M1_DIR)/final.def $(COMPACT_M1_DIR)/placement.def
	CHECK_FLOORPLAN_DEF=$(COMPACT_M1_START)/floorplan.def CHECK_PLACED_DEF=$(COMPACT_M1_DIR)/placement.def \
	CHECK_RELEASED_DEF=$(abspath $(FLOW_DIR)/place.def) CHECK_SPARE_GATES=$(COMPACT_M1_GATES) FLOW_REVISION=compact \
	    $(LAYOUT_CHECK) scripts/check_floorplan.tcl > $(COMPACT_M1_DIR)/check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(FAIL|spare|CHECK FLOORPLAN)' $(COMPACT_M1_DIR)/check_floorplan.log; exit $$status

# Bad input: the same placement without the gate list, so that every used
# spare is a fault
compact_m1-check-floorplan-bad: $(COMPACT_M1_DIR)/final.odb $(FLOW_DIR)/place.odb
	$(PYTHON_EXE) scripts/strip_routing.py $(COMPACT_M1_DIR)/final.def $(COMPACT_M1_DIR)/placement.def
	CHECK_FLOORPLAN_DEF=$(COMPACT_M1_START)/floorplan.def CHECK_PLACED_DEF=$(COMPACT_M1_DIR)/placement.def \
	CHECK_RELEASED_DEF=$(abspath $(FLOW_DIR)/place.def) FLOW_REVISION=compact \
	    $(LAYOUT_CHECK) scripts/check_floorplan.tcl > $(COMPACT_M1_DIR)/check_floorplan_bad.log 2>&1; \
	    status=$$?; grep -E '^(FAIL|CHECK FLOORPLAN)' $(COMPACT_M1_DIR)/check_floorplan_bad.log | head -5; \
	    if [ $$status -eq 0 ]; then echo "check-floorplan passed a bad input"; exit 1; fi; \
	    grep -q -E '^FAIL .*spare cell .* drives' $(COMPACT_M1_DIR)/check_floorplan_bad.log

# Mask layers and clock wires against the compact layout: nothing below
# Metal1 and nothing from Via4 up may differ, and no cell
COMPACT_M1_HELD := Via4,Metal5,TopVia1,TopMetal1,TopVia2,TopMetal2

compact_m1-compare: $(COMPACT_M1_DIR)/final.gds $(COMPACT_M1_START)/final.gds
	status=0; \
	$(PYTHON_EXE) scripts/compare_gds_layers.py $(COMPACT_M1_START)/final.gds $(COMPACT_M1_DIR)/final.gds \
	    --form metal-only --held $(COMPACT_M1_HELD) > $(COMPACT_M1_DIR)/compare_layers.log 2>&1 || status=1; \
	cat $(COMPACT_M1_DIR)/compare_layers.log; \
	$(PYTHON_EXE) scripts/compare_clock_wires.py $(COMPACT_M1_START)/final.def $(COMPACT_M1_DIR)/final.def \
	    > $(COMPACT_M1_DIR)/compare_clock_wires.log 2>&1 || status=1; \
	cat $(COMPACT_M1_DIR)/compare_clock_wires.log; \
	exit $$status

# Bad inputs: an Activ box and a Metal5 box in the top cell, and a clock
# wire moved a track
compact_m1-compare-bad: $(COMPACT_M1_DIR)/final.gds $(COMPACT_M1_START)/final.gds
	$(PYTHON_EXE) tests/cases/make_clock_wire_bad.py $(COMPACT_M1_DIR)/final.def $(COMPACT_M1_DIR)/clock_bad.def
	for item in activ:1/0:below.Metal1 metal5:67/0:must.hold; do \
	    case=$${item%%:*}; rest=$${item#*:}; layer=$${rest%%:*}; expected=$${rest#*:}; \
	    log=$(COMPACT_M1_DIR)/compare_layers_bad_$$case.log; \
	    $(PYTHON_EXE) tests/cases/make_gds_layer_bad.py $(COMPACT_M1_DIR)/final.gds \
	        $(COMPACT_M1_DIR)/layer_bad.gds warrigal_enc $$layer || exit 1; \
	    if $(PYTHON_EXE) scripts/compare_gds_layers.py $(COMPACT_M1_START)/final.gds $(COMPACT_M1_DIR)/layer_bad.gds \
	        --form metal-only --held $(COMPACT_M1_HELD) > $$log 2>&1; then \
	        echo "the layer comparison passed the bad input $$case"; exit 1; fi; \
	    grep -E "^FAIL .*$$expected" $$log || exit 1; \
	done
	if $(PYTHON_EXE) scripts/compare_clock_wires.py $(COMPACT_M1_START)/final.def $(COMPACT_M1_DIR)/clock_bad.def \
	    > $(COMPACT_M1_DIR)/compare_clock_wires_bad.log 2>&1; then \
	    echo "the clock-wire comparison passed a bad input"; exit 1; fi
	grep -E '^(FAIL|COMPARE)' $(COMPACT_M1_DIR)/compare_clock_wires_bad.log

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

# Equal to the twice-patched RTL
compact_m1-equivalence: $(COMPACT_M1_DIR)/final.odb $(LANE_STATUS_SYNTH)/warrigal_enc.v
	$(call prove_lanes_off,$(COMPACT_M1_DIR)/equivalence,$(COMPACT_M1_DIR)/final.odb,$(LANE_STATUS_SYNTH)/stages,$(LANE_STATUS_RTL))
	$(call equivalence_check,$(COMPACT_M1_DIR)/equivalence,$(abspath $(COMPACT_M1_DIR)/equivalence/equivalence.log)) \
	    || (tail -30 $(COMPACT_M1_DIR)/equivalence/equivalence.log; exit 1)
	tail -5 $(COMPACT_M1_DIR)/equivalence/equivalence.log

# Against the compact RTL the proof must fail at s_axi_rdata[4:0], and the
# same netlist with the five moved D pins put back must prove equal, so
# that the change lies at those five registers alone
compact_m1-equivalence-compact: $(COMPACT_M1_DIR)/final.odb compact-layout
	$(call prove_lanes_off,$(COMPACT_M1_DIR)/equivalence_compact,$(COMPACT_M1_DIR)/final.odb,$(COMPACT_DIR)/synth/stages,$(COMPACT_RTL))
	if $(call equivalence_check,$(COMPACT_M1_DIR)/equivalence_compact,$(abspath $(COMPACT_M1_DIR)/equivalence_compact/equivalence.log)); then \
	    echo "the netlist proved equal to the compact RTL"; exit 1; fi
	grep -E 'Found difference for PO: s_axi_rdata\[[0-4]\] ' $(COMPACT_M1_DIR)/equivalence_compact/equivalence.log
	$(call prove_lanes_off,$(COMPACT_M1_DIR)/equivalence_restored,$(COMPACT_M1_DIR)/final.odb,$(COMPACT_DIR)/synth/stages,$(COMPACT_RTL))
	$(PYTHON_EXE) scripts/restore_moved_pins.py $(COMPACT_M1_DIR)/edits.rpt \
	    $(COMPACT_M1_DIR)/equivalence_restored/in/netlist.v $(COMPACT_M1_DIR)/equivalence_restored/in/restored.v
	mv $(COMPACT_M1_DIR)/equivalence_restored/in/restored.v $(COMPACT_M1_DIR)/equivalence_restored/in/netlist.v
	$(call equivalence_check,$(COMPACT_M1_DIR)/equivalence_restored,$(abspath $(COMPACT_M1_DIR)/equivalence_restored/equivalence.log)) \
	    || (tail -30 $(COMPACT_M1_DIR)/equivalence_restored/equivalence.log; exit 1)
	tail -3 $(COMPACT_M1_DIR)/equivalence_restored/equivalence.log

# ----------------------------------------------------------------------------
# Function and sign-off
# ----------------------------------------------------------------------------

# Lane clock gates and four-state outputs on the twice-patched RTL with the
# twice-patched bench
LANE_STATUS_GATING_BENCH := $(addprefix $(LANE_STATUS_SRC)/,$(filter-out tb/warrigal_enc_tb.sv tb/warrigal_enc_gating_tb.sv,$(GATING_BENCH)) \
                            tb/tb_lanes_off.sv tb/tb_lane_status.sv tb/warrigal_enc_tb.sv tb/warrigal_enc_gating_tb.sv)

.PHONY: lane-status-gating lane-status-xcheck-rtl
lane-status-function: lane-status-gating lane-status-xcheck-rtl

lane-status-gating: lane-status-src $(LANE_STATUS_RTL_DIR)/.patched
	$(MAKE) --no-print-directory check-gating GATING_DIR=$(LANE_STATUS_DIR)/gating \
	    GATING_RTL="$(LANE_STATUS_RTL)" GATING_BENCH="$(LANE_STATUS_GATING_BENCH)" \
	    GATING_RUNS="gating enables reset_gating"

lane-status-xcheck-rtl: $(LANE_STATUS_RTL_DIR)/.patched
	@mkdir -p $(LANE_STATUS_DIR)/xcheck
	$(call xcheck,$(LANE_STATUS_DIR)/xcheck,$(LANE_STATUS_RTL))

# The command, then the own checks, comparisons and proofs that it does not
# make; the first failure sets the exit status
compact_m1-signoff: $(COMPACT_M1_DIR)/final.gds lane-status-src $(LANE_STATUS_SYNTH)/warrigal_enc.v
	status=0; \
	$(SIGNOFF) run $(LANE_STATUS_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k compact_m1-own-checks compact_m1-compare compact_m1-equivalence \
	    compact_m1-equivalence-compact lane-status-function || status=1; \
	exit $$status

# Picture of the new wiring over the outline, macros and keep-out, of
# which doc/layout_compact_m1.png is a copy
compact_m1-image: $(COMPACT_M1_DIR)/lane_status.png

$(COMPACT_M1_DIR)/lane_status.png: $(COMPACT_M1_DIR)/final.odb flow/lane_status_image.py $(COMPACT_M1_GATES)
	$(PYTHON_EXE) flow/lane_status_image.py $(COMPACT_M1_DIR)/final.def $(COMPACT_M1_GATES) $@
