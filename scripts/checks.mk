# ============================================================================
# checks.mk  Own checks on the placed and the final layout
# ============================================================================

CHECKS_DIR       := $(BUILD_DIR)/checks
KIT_REF          := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS       := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                    $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                    $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                    $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(SRAM_WORDS)x32_c2_bm_bist.v \
                    $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(SRAM_WORDS)x64_c2_bm_bist.v

# ----------------------------------------------------------------------------
# Inputs and limits
# ----------------------------------------------------------------------------

FINAL_NETLIST    ?= $(FLOW_DIR)/final.v
FINAL_DEF        ?= $(FLOW_DIR)/final.def
FINAL_GDS        ?= $(FLOW_DIR)/final.gds
PLACED_NETLIST   ?= $(FLOW_DIR)/place.v
PLACED_DEF       ?= $(FLOW_DIR)/place.def
FLOORPLAN_DEF    ?= $(FLOW_DIR)/floorplan.def
SCAN_REPORT      ?= $(FLOW_DIR)/scan_chains.rpt

HOLD_LIMIT_PCT     ?= 8
MIN_FREE_ROW_PCT   ?= 5

# Bad input of the hold check, below the share that placement already holds
HOLD_BAD_LIMIT_PCT ?= 0.01

# The files that every check reads, which own-checks-placed sets to the
# placed layout
CHECK_STAGE      ?= final
CHECK_NETLIST    ?= $(FINAL_NETLIST)
CHECK_DEF        ?= $(FINAL_DEF)
CHECK_GDS        ?= $(FINAL_GDS)
STAGE_DIR         = $(CHECKS_DIR)/$(CHECK_STAGE)

.PHONY: own-checks own-checks-placed \
        check-scan-flush check-xcheck-rtl check-xcheck-netlist \
        check-hold-buffers check-keepout check-tm2-spacing \
        check-scan-flush-bad check-scan-flush-bad-length check-xcheck-bad \
        check-hold-buffers-bad check-keepout-bad check-tm2-spacing-bad

own-checks: check-scan-flush check-xcheck-rtl check-xcheck-netlist \
            check-hold-buffers check-keepout check-tm2-spacing

own-checks-placed: CHECK_STAGE   := placed
own-checks-placed: CHECK_NETLIST := $(PLACED_NETLIST)
own-checks-placed: CHECK_DEF     := $(PLACED_DEF)
own-checks-placed: $(FLOW_DIR)/place.odb check-scan-flush check-xcheck-rtl check-xcheck-netlist \
                   check-hold-buffers check-keepout

# $(call require,FILES,CHECK): fails the check on a file it cannot read
define require
@for file in $(1); do \
    test -r "$$file" || { echo "$(2): FAIL (cannot read $$file)"; exit 1; }; \
done
endef

# $(call judge,LOG,CHECK): prints the log's findings and passes only where
# the command that wrote it ended well and the log shows CHECK: PASS
define judge
status=$$?; grep -E '^(FAIL|chain|$(2):)' $(1); \
if [ $$status -ne 0 ] || ! grep -q '^$(2): PASS' $(1); then \
    echo "$(2): FAIL (exit $$status, see $(1))"; exit 1; \
fi
endef

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# $(call scan_flush,FOLDER,NETLIST,LENGTHS)
define scan_flush
@printf '%s\n' $(KIT_MODELS) $(2) tb/scan_flush_tb.sv > $(1)/files.f
@echo "-f $(3)" >> $(1)/files.f
@$(call check_simulation,$(1)/files.f,scan_flush_tb,$(1)/simulation.log,FUNCTIONAL); \
    $(call judge,$(1)/simulation.log,SCAN FLUSH)
endef

check-scan-flush:
	@echo "scan flush of $(CHECK_NETLIST)"
	$(call require,$(CHECK_NETLIST) $(SCAN_REPORT),SCAN FLUSH)
	@mkdir -p $(STAGE_DIR)/scan_flush
	@tclsh scripts/scan_lengths.tcl $(SCAN_REPORT) $(CHECK_NETLIST) $(STAGE_DIR)/scan_flush/lengths.f
	$(call scan_flush,$(STAGE_DIR)/scan_flush,$(CHECK_NETLIST),$(STAGE_DIR)/scan_flush/lengths.f)

# Bad input: chain 2 cut at its scan input
check-scan-flush-bad:
	@echo "scan flush of $(CHECK_NETLIST) with chain 2 cut"
	$(call require,$(CHECK_NETLIST) $(SCAN_REPORT),SCAN FLUSH)
	@mkdir -p $(STAGE_DIR)/scan_flush_bad
	@tclsh scripts/scan_lengths.tcl $(SCAN_REPORT) $(CHECK_NETLIST) $(STAGE_DIR)/scan_flush_bad/lengths.f
	sed -e "s/\.SCD(scan_in\[2\])/.SCD(1'b0)/" $(CHECK_NETLIST) > $(STAGE_DIR)/scan_flush_bad/netlist.v
	@test $$(grep -c "\.SCD(1'b0)" $(STAGE_DIR)/scan_flush_bad/netlist.v) -eq 1 \
	    || { echo "SCAN FLUSH: the cut did not apply"; exit 2; }
	$(call scan_flush,$(STAGE_DIR)/scan_flush_bad,$(STAGE_DIR)/scan_flush_bad/netlist.v,$(STAGE_DIR)/scan_flush_bad/lengths.f)

# Bad input: chain 4 expected one flop shorter than it is
check-scan-flush-bad-length:
	@echo "scan flush of $(CHECK_NETLIST) with chain 4 expected one flop shorter"
	$(call require,$(CHECK_NETLIST) $(SCAN_REPORT),SCAN FLUSH)
	@mkdir -p $(STAGE_DIR)/scan_flush_bad_length
	@tclsh scripts/scan_lengths.tcl $(SCAN_REPORT) $(CHECK_NETLIST) $(STAGE_DIR)/scan_flush_bad_length/stitched.f
	awk -F= -v OFS== '/^\+scan_length4=/ { $$2 = $$2 - 1 } 1' \
	    $(STAGE_DIR)/scan_flush_bad_length/stitched.f > $(STAGE_DIR)/scan_flush_bad_length/lengths.f
	$(call scan_flush,$(STAGE_DIR)/scan_flush_bad_length,$(CHECK_NETLIST),$(STAGE_DIR)/scan_flush_bad_length/lengths.f)

# ----------------------------------------------------------------------------
# Four-state control outputs
# ----------------------------------------------------------------------------

# $(call xcheck,FOLDER,DESIGN_FILES[,DEFINES])
define xcheck
@printf '%s\n' $(KIT_MODELS) $(2) tb/xcheck_tb.sv > $(1)/files.f
@$(call check_simulation,$(1)/files.f,xcheck_tb,$(1)/simulation.log,FUNCTIONAL $(3)); \
    $(call judge,$(1)/simulation.log,XCHECK)
endef

check-xcheck-rtl:
	@echo "four-state check of the RTL"
	$(call require,$(RTL_FILES),XCHECK)
	@mkdir -p $(CHECKS_DIR)/rtl/xcheck
	$(call xcheck,$(CHECKS_DIR)/rtl/xcheck,$(RTL_FILES))

check-xcheck-netlist:
	@echo "four-state check of $(CHECK_NETLIST)"
	$(call require,$(CHECK_NETLIST),XCHECK)
	@mkdir -p $(STAGE_DIR)/xcheck
	$(call xcheck,$(STAGE_DIR)/xcheck,$(CHECK_NETLIST))

# Bad input: resets never asserted
check-xcheck-bad:
	@echo "four-state check of the RTL without resets"
	$(call require,$(RTL_FILES),XCHECK)
	@mkdir -p $(CHECKS_DIR)/rtl/xcheck_bad
	$(call xcheck,$(CHECKS_DIR)/rtl/xcheck_bad,$(RTL_FILES),XCHECK_NO_RESET)

# ----------------------------------------------------------------------------
# Hold buffer area
# ----------------------------------------------------------------------------

# $(call hold_buffers,FOLDER,DEF,LIMIT)
define hold_buffers
@CHECK_DEF=$(2) HOLD_LIMIT_PCT=$(3) $(LAYOUT_CHECK) scripts/check_hold_buffers.tcl \
    > $(1)/hold_buffers.log 2>&1; \
    $(call judge,$(1)/hold_buffers.log,CHECK HOLD BUFFERS)
endef

check-hold-buffers:
	@echo "hold cell area of $(CHECK_DEF)"
	$(call require,$(CHECK_DEF),CHECK HOLD BUFFERS)
	@mkdir -p $(STAGE_DIR)
	$(call hold_buffers,$(STAGE_DIR),$(CHECK_DEF),$(HOLD_LIMIT_PCT))

check-hold-buffers-bad:
	@echo "hold cell area of $(CHECK_DEF) against $(HOLD_BAD_LIMIT_PCT)%"
	$(call require,$(CHECK_DEF),CHECK HOLD BUFFERS)
	@mkdir -p $(STAGE_DIR)/hold_buffers_bad
	$(call hold_buffers,$(STAGE_DIR)/hold_buffers_bad,$(CHECK_DEF),$(HOLD_BAD_LIMIT_PCT))

# ----------------------------------------------------------------------------
# Utilization and keep-out
# ----------------------------------------------------------------------------

# $(call keepout,FOLDER,DEF)
define keepout
@CHECK_DEF=$(2) CHECK_FLOORPLAN_DEF=$(FLOORPLAN_DEF) MIN_FREE_ROW_PCT=$(MIN_FREE_ROW_PCT) \
    $(LAYOUT_CHECK) scripts/check_keepout.tcl > $(1)/keepout.log 2>&1; \
    $(call judge,$(1)/keepout.log,CHECK KEEPOUT)
endef

check-keepout:
	@echo "utilization and keep-out of $(CHECK_DEF)"
	$(call require,$(CHECK_DEF) $(FLOORPLAN_DEF),CHECK KEEPOUT)
	@mkdir -p $(STAGE_DIR)
	$(call keepout,$(STAGE_DIR),$(CHECK_DEF))

# Bad input: the layout with a cell, a Metal3 wire and a via in the corner
check-keepout-bad:
	@echo "utilization and keep-out of $(CHECK_DEF) with a cell, a wire and a via in the corner"
	$(call require,$(CHECK_DEF) $(FLOORPLAN_DEF),CHECK KEEPOUT)
	@mkdir -p $(STAGE_DIR)/keepout_bad
	CHECK_DEF=$(CHECK_DEF) BAD_DEF=$(STAGE_DIR)/keepout_bad/layout.def \
	    $(LAYOUT_CHECK) tests/cases/make_keepout_bad.tcl > $(STAGE_DIR)/keepout_bad/make.log 2>&1 \
	    || { tail -5 $(STAGE_DIR)/keepout_bad/make.log; exit 2; }
	$(call keepout,$(STAGE_DIR)/keepout_bad,$(STAGE_DIR)/keepout_bad/layout.def)

# ----------------------------------------------------------------------------
# TopMetal2 spacing
# ----------------------------------------------------------------------------

# $(call tm2_spacing,FOLDER,GDS)
define tm2_spacing
@test -n "$(PYTHON_EXE)" || { echo "CHECK TM2 SPACING: FAIL (PYTHON_EXE is not set)"; exit 1; }
@$(PYTHON_EXE) scripts/check_tm2_spacing.py $(2) > $(1)/tm2_spacing.log 2>&1; \
    $(call judge,$(1)/tm2_spacing.log,CHECK TM2 SPACING)
endef

check-tm2-spacing:
	@echo "TopMetal2 spacing of $(CHECK_GDS)"
	$(call require,$(CHECK_GDS),CHECK TM2 SPACING)
	@mkdir -p $(STAGE_DIR)
	$(call tm2_spacing,$(STAGE_DIR),$(CHECK_GDS))

# Bad input: two 6 um lines 3 um apart over 60 um
check-tm2-spacing-bad:
	@echo "TopMetal2 spacing of two lines 3 um apart"
	@mkdir -p $(CHECKS_DIR)/tm2_spacing_bad
	$(PYTHON_EXE) tests/cases/make_tm2_bad.py $(CHECKS_DIR)/tm2_spacing_bad/tm2_bad.gds
	$(call tm2_spacing,$(CHECKS_DIR)/tm2_spacing_bad,$(CHECKS_DIR)/tm2_spacing_bad/tm2_bad.gds)

# ----------------------------------------------------------------------------
# Lane clock gates
# ----------------------------------------------------------------------------

.PHONY: check-gating check-gating-bad

own-checks: check-gating

GATING_DIR    ?= $(CHECKS_DIR)/rtl/gating
GATING_RTL    ?= $(RTL_FILES)
GATING_RUNS   ?= gating enables
GATING_BENCH  ?= model/warrigal_model.sv tb/tb_drivers.sv tb/tb_checks.sv tb/tb_env.sv \
                 tb/tb_tests.sv tb/tb_control.sv tb/tb_workload.sv tb/warrigal_enc_tb.sv \
                 tb/warrigal_enc_gating_tb.sv
GATING_BAD    := tests/cases/lane_gate_held_open.patch

# The probe testbench names the gated clocks inside the design, so it runs on
# RTL only: $(call gate_rule,FOLDER,DESIGN_FILES,RUN)
define gate_rule
@mkdir -p $(1)/$(3)
@printf '%s\n' $(KIT_MODELS) $(2) $(GATING_BENCH) +test=$(3) > $(1)/$(3)/files.f
@echo "run $(3)"
@$(call check_simulation,$(1)/$(3)/files.f,warrigal_enc_gating_tb,$(1)/$(3)/simulation.log); \
    $(call judge,$(1)/$(3)/simulation.log,GATE RULE)

endef

check-gating:
	@echo "lane clock gates of the RTL in $(patsubst %/,%,$(dir $(firstword $(GATING_RTL))))"
	$(call require,$(GATING_RTL) $(GATING_BENCH),GATE RULE)
	$(foreach run,$(GATING_RUNS),$(call gate_rule,$(GATING_DIR),$(GATING_RTL),$(run)))

# Bad input: a copy of the RTL with lane 1's gate enable held at 1. The check
# must fail on it, so this target fails when the check passes.
check-gating-bad:
	@echo "lane clock gates with lane 1's gate held open"
	$(call require,$(RTL_FILES) $(GATING_BAD),GATE RULE)
	@rm -rf $(CHECKS_DIR)/rtl/gating_bad
	@mkdir -p $(CHECKS_DIR)/rtl/gating_bad
	@cp -r rtl $(CHECKS_DIR)/rtl/gating_bad/rtl
	@patch -s -p1 -d $(CHECKS_DIR)/rtl/gating_bad < $(GATING_BAD) \
	    || { echo "GATE RULE: the fault did not apply"; exit 2; }
	@if $(MAKE) --no-print-directory check-gating GATING_DIR=$(CHECKS_DIR)/rtl/gating_bad \
	        GATING_RTL="$(addprefix $(CHECKS_DIR)/rtl/gating_bad/,$(RTL_FILES))"; then \
	    echo "GATE RULE: the check passed with a gate held open"; exit 1; \
	fi
	@echo "GATE RULE: the check failed with a gate held open, as it must"
