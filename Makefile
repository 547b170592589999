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

# Everything that CI runs, the 150 MHz grade placed and checked early too
ci: test check-gating place check-floorplan equivalence early fast-place fast-check-floorplan fast-early

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every level from the RTL to GDS, the sign-off command, then the own checks
# that it does not make, for the base revision, its production ECO and the
# 150 MHz grade, and last the hand-off views of all three and the chip top
# trial; any failure sets the exit status
own-checks: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.gds

signoff: gds finish eco fast
	status=0; \
	$(SIGNOFF) run $(CONFIG) || status=1; \
	$(MAKE) -k own-checks check-clock-tree equivalence-final || status=1; \
	$(MAKE) eco-signoff || status=1; \
	$(MAKE) fast-signoff || status=1; \
	$(MAKE) -k check-views top-trial || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD_DIR)/*
