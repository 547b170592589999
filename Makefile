# ============================================================================
# Makefile  Build, test and sign-off of warrigal_enc
# ============================================================================

BUILD_DIR ?= build
SIGNOFF   ?= signoff
CONFIG    := signoff/warrigal_enc.toml

include tools/tools.mk
include flow/flow.mk
include flow/abstract.mk
include scripts/checks.mk
include flow/eco.mk
include flow/fast.mk
include flow/lanes_off.mk
include flow/compact.mk
include flow/lane_status.mk
include flow/deep.mk
include flow/low_power.mk
include flow/low_power_bench.mk
include flow/power.mk

.PHONY: all test ci signoff clean

# The included files define targets of their own first
.DEFAULT_GOAL := all

all: place

# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

# Lock, design rules, bench, mutants and coverage at every landing
TEST_CHECKS ?= lock,design,bench,mutants,coverage

test:
	$(SIGNOFF) run $(CONFIG) --only $(TEST_CHECKS) --out $(BUILD_DIR)/signoff_test

# Everything that CI runs, the 150 MHz grade, the compact revision, the deep
# derivative and the low-power revision placed and checked early too, the
# lanes-off, lane-status and deep benches on their patched copies, the
# released bench, lockstep and gating benches on the gated RTL, and the bad
# gate lists of the lane-status edit, which need the compact layout
ci: test check-gating place check-floorplan equivalence early fast-place fast-check-floorplan fast-early \
    lanes-off-test compact-place compact-check-floorplan compact-early lane-status-test compact_m1-edit-bad \
    deep-test deep-place deep-check-floorplan deep-equivalence deep-early \
    low-power-test low-power-lockstep low-power-gating low-power-place low-power-check-floorplan-released \
    low-power-equivalence low-power-early

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every level from the RTL to GDS, ECOs included, then the sign-off command
# and the own checks that it does not make for all nine revisions side by
# side, at most SIGNOFF_JOBS at once and each on SIGNOFF_CORES cores, and
# last the hand-off views of all nine and the chip top trials of the base,
# compact, compact_m1 and deep abstracts; any failure sets the exit status. The
# layouts are built first at the flow's own thread count, so the
# side-by-side runs find them made. Six sign-offs at once ran out of the machine's 47 GB, and the
# router check of one was killed.
SIGNOFF_CORES ?= 3
SIGNOFF_JOBS  ?= 4
SIGNOFF_ARGS  ?=
SIGNOFF_RUNS  := base-signoff eco-signoff fast-signoff production_b-signoff fast_b-signoff \
                 compact-signoff compact_m1-signoff lanes-off-function deep-signoff low-power-signoff

own-checks: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.gds

.PHONY: base-signoff
base-signoff: gds finish
	status=0; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k own-checks check-clock-tree equivalence-final || status=1; \
	exit $$status

signoff: gds finish eco fast production_b fast_b compact compact_m1 deep low-power lanes-off-synth lane-status-synth \
    deep-src low-power-src
	status=0; \
	$(MAKE) --no-print-directory -k -j$(SIGNOFF_JOBS) $(SIGNOFF_RUNS) \
	    SIGNOFF_ARGS="-j $(SIGNOFF_CORES)" TOOL_THREADS=$(SIGNOFF_CORES) CHECK_THREADS=$(SIGNOFF_CORES) \
	    || status=1; \
	$(MAKE) -k check-views top-trial || status=1; \
	$(MAKE) -k top-trial TOP_TRIAL_REVISION=compact TOP_TRIAL_DIR=$(BUILD_DIR)/top_trial_compact || status=1; \
	$(MAKE) -k top-trial TOP_TRIAL_REVISION=compact_m1 TOP_TRIAL_DIR=$(BUILD_DIR)/top_trial_compact_m1 || status=1; \
	$(MAKE) -k top-trial TOP_TRIAL_REVISION=deep TOP_TRIAL_DIR=$(BUILD_DIR)/top_trial_deep || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD_DIR)/*
