# ============================================================================
# Makefile  Build, test and sign-off of warrigal_enc
# ============================================================================

BUILD_DIR ?= build
SIGNOFF   ?= signoff
CONFIG    := signoff/warrigal_enc.toml

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk

.PHONY: all test ci clean

all: place

# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

# Bench, design rules and lock at every landing
TEST_CHECKS ?= lock,design,bench

test:
	$(SIGNOFF) run $(CONFIG) --only $(TEST_CHECKS) --out $(BUILD_DIR)/signoff_test

# Everything that CI runs
ci: test place check-floorplan eqcheck early

clean:
	rm -rf $(BUILD_DIR)/*
