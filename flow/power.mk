# ============================================================================
# power.mk  Power breakdown and workload windows of a revision
# ============================================================================

POWER_CORES ?= 4

# Power check of one configuration into its own folder, then the breakdown
# of that run beside its reports
define power_breakdown_run
	$(SIGNOFF) run $(1) --only power -j $(POWER_CORES) --out $(2)
	python3 scripts/power_breakdown.py $(2) > $(2)/breakdown.txt; \
	status=$$?; cat $(2)/breakdown.txt; exit $$status
endef

# ----------------------------------------------------------------------------
# Targets of a revision
# ----------------------------------------------------------------------------

# $(call power_targets,NAME,CONFIG,FOLDER) gives power-breakdown-NAME, the
# whole workload run of signoff/CONFIG.toml in $(BUILD_DIR)/FOLDER, and
# power-windows-NAME, the full-rate and idle windows of
# signoff/CONFIG_power_full_rate.toml and signoff/CONFIG_power_idle.toml in
# FOLDER_full and FOLDER_idle, one after the other.
define power_targets
.PHONY: power-breakdown-$(1) power-windows-$(1)

power-breakdown-$(1):
	$$(call power_breakdown_run,signoff/$(2).toml,$$(BUILD_DIR)/$(3))

power-windows-$(1):
	$$(call power_breakdown_run,signoff/$(2)_power_full_rate.toml,$$(BUILD_DIR)/$(3)_full)
	$$(call power_breakdown_run,signoff/$(2)_power_idle.toml,$$(BUILD_DIR)/$(3)_idle)
endef

$(eval $(call power_targets,production,warrigal_enc_eco,signoff_power_prod))
$(eval $(call power_targets,low_power,warrigal_enc_low_power,signoff_power_low_power))

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------

# The production run's report with an instance table cut after 20 lines and
# a broken line: the breakdown must stop at that line
POWER_BAD_LOG := $(BUILD_DIR)/signoff_power_prod/breakdown_bad.txt

.PHONY: power-breakdown-bad
power-breakdown-bad:
	if python3 scripts/power_breakdown.py $(BUILD_DIR)/signoff_power_prod \
	    --instances tests/cases/power_instances_truncated.tsv > $(POWER_BAD_LOG) 2>&1; then \
	    cat $(POWER_BAD_LOG); echo "power breakdown passed a truncated instance table"; exit 1; \
	fi; \
	cat $(POWER_BAD_LOG); grep -q "power_instances_truncated.tsv:21: 3 fields" $(POWER_BAD_LOG)
