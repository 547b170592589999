# ============================================================================
# low_power_bench.mk  Lockstep and gating benches of the low_power revision
# ============================================================================

# The including Makefile keeps its own default goal
low_power_bench_default_goal := $(.DEFAULT_GOAL)

LOW_POWER_BENCH_DIR := $(BUILD_DIR)/low_power_bench
BENCH_RELEASED_RTL  := $(sort $(wildcard rtl/*.sv))
BENCH_RTL_NAMES     := $(notdir $(BENCH_RELEASED_RTL))

.PHONY: low-power-lockstep low-power-lockstep-bad low-power-mutant-bad low-power-gating \
        low-power-gating-bad

# ----------------------------------------------------------------------------
# Patched and renamed RTL
# ----------------------------------------------------------------------------

# The gated RTL is the revision's own patched copy
LOW_POWER_RTL_DIR  ?= $(LOW_POWER_SRC)/rtl
BENCH_PATCHED_MADE := low-power-src
BENCH_PATCHED_RTL   = $(addprefix $(LOW_POWER_RTL_DIR)/,$(BENCH_RTL_NAMES))

# Both designs share the module names, so the released copy is renamed
BENCH_RENAMED_RTL_DIR := $(LOW_POWER_BENCH_DIR)/released
BENCH_RENAMED_RTL     := $(addprefix $(BENCH_RENAMED_RTL_DIR)/,$(BENCH_RTL_NAMES))

$(BENCH_RENAMED_RTL_DIR)/.renamed: $(BENCH_RELEASED_RTL) scripts/suffix_modules.py
	rm -rf $(BENCH_RENAMED_RTL_DIR)
	$(PYTHON_EXE) scripts/suffix_modules.py --suffix _released --out $(BENCH_RENAMED_RTL_DIR) $(BENCH_RELEASED_RTL)
	touch $@

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------

BENCH_COMMON_FILES := model/warrigal_model.sv tb/tb_drivers.sv tb/tb_checks.sv tb/tb_env.sv \
                      tb/tb_workload.sv
LOCKSTEP_BENCH     := $(BENCH_COMMON_FILES) tb/low_power_lockstep_run.sv tb/low_power_lockstep_tb.sv
GATING_BANKS_BENCH := $(BENCH_COMMON_FILES) tb/low_power_gating_rules.sv tb/low_power_gating_tb.sv

# Seeds of the random stimulus; a lockstep run takes about 4 s, a gating run 1 s
LOCKSTEP_SEEDS     ?= 1 2 3
GATING_BANKS_SEEDS ?= 1 2

# $(call bench_verdict,LOG,NAME,SHOWN): prints the log's summary lines and
# passes only where the simulator ended well and the log holds NAME PASS
define bench_verdict
status=$$?; grep -E '$(3)' $(1); \
if [ $$status -ne 0 ] || ! grep -qx '$(2) PASS' $(1); then \
    echo "$(2): FAIL (exit $$status, see $(1))"; exit 1; \
fi
endef

# $(call lockstep_run,FOLDER,PATCHED_FILES,SEED)
define lockstep_run
@mkdir -p $(1)/seed_$(3)
@printf '%s\n' $(KIT_MODELS) $(2) $(BENCH_RENAMED_RTL) $(LOCKSTEP_BENCH) +seed=$(3) > $(1)/seed_$(3)/files.f
@echo "lockstep run, seed $(3)"
@$(call check_simulation,$(1)/seed_$(3)/files.f,low_power_lockstep_tb,$(1)/seed_$(3)/simulation.log); \
    $(call bench_verdict,$(1)/seed_$(3)/simulation.log,LOCKSTEP,^(NOTE lockstep|ERROR|LOCKSTEP))

endef

# $(call gating_run,FOLDER,PATCHED_FILES,SEED)
define gating_run
@mkdir -p $(1)/seed_$(3)
@printf '%s\n' $(KIT_MODELS) $(2) $(GATING_BANKS_BENCH) +seed=$(3) > $(1)/seed_$(3)/files.f
@echo "gating run, seed $(3)"
@$(call check_simulation,$(1)/seed_$(3)/files.f,low_power_gating_tb,$(1)/seed_$(3)/simulation.log); \
    $(call bench_verdict,$(1)/seed_$(3)/simulation.log,GATING BANKS,^(NOTE gating|NOTE .*mean of the gates|ERROR|GATING))

endef

# Released and patched RTL on the same inputs, every output compared in
# every cycle
low-power-lockstep: $(BENCH_PATCHED_MADE) $(BENCH_RENAMED_RTL_DIR)/.renamed
	$(call require,$(BENCH_PATCHED_RTL) $(BENCH_RENAMED_RTL) $(LOCKSTEP_BENCH),LOCKSTEP)
	$(foreach seed,$(LOCKSTEP_SEEDS),$(call lockstep_run,$(LOW_POWER_BENCH_DIR)/lockstep,$(BENCH_PATCHED_RTL),$(seed)))

# Bank gates against the cycles that the model and the ports give them
low-power-gating: $(BENCH_PATCHED_MADE)
	$(call require,$(BENCH_PATCHED_RTL) $(GATING_BANKS_BENCH),GATING BANKS)
	$(foreach seed,$(GATING_BANKS_SEEDS),$(call gating_run,$(LOW_POWER_BENCH_DIR)/gating,$(BENCH_PATCHED_RTL),$(seed)))

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# $(call faulty_copy,FOLDER,PATCH): the patched RTL with one more fault
define faulty_copy
rm -rf $(1) && mkdir -p $(1) && cp -r $(LOW_POWER_RTL_DIR) $(1)/rtl && \
    patch -s -p1 -d $(1) --no-backup-if-mismatch < $(2)
endef

# The lockstep bench must fail on packer slot 0 of every lane never clocked,
# and the renaming script on a file that it cannot parse
LOCKSTEP_BAD := $(LOW_POWER_BENCH_DIR)/lockstep_bad

low-power-lockstep-bad: $(BENCH_PATCHED_MADE) $(BENCH_RENAMED_RTL_DIR)/.renamed
	$(call require,$(BENCH_PATCHED_RTL) tests/cases/bank_enable_low.patch tests/cases/suffix_unparsable.sv,LOCKSTEP)
	@$(call faulty_copy,$(LOCKSTEP_BAD),tests/cases/bank_enable_low.patch) \
	    || { echo "LOCKSTEP: the fault did not apply"; exit 2; }
	@printf '%s\n' $(KIT_MODELS) $(addprefix $(LOCKSTEP_BAD)/rtl/,$(BENCH_RTL_NAMES)) $(BENCH_RENAMED_RTL) \
	    $(LOCKSTEP_BENCH) +seed=1 > $(LOCKSTEP_BAD)/files.f
	@if $(call check_simulation,$(LOCKSTEP_BAD)/files.f,low_power_lockstep_tb,$(LOCKSTEP_BAD)/simulation.log); then \
	    echo "LOCKSTEP: the bench passed with packer slot 0 never clocked"; exit 1; \
	fi
	@grep -E '^ERROR.*LOCKSTEP mismatch' $(LOCKSTEP_BAD)/simulation.log \
	    || { echo "LOCKSTEP: the bench failed without naming a mismatch"; exit 1; }
	@echo "LOCKSTEP: the bench failed with packer slot 0 never clocked, as it must"
	@if $(PYTHON_EXE) scripts/suffix_modules.py --suffix _released --out $(LOCKSTEP_BAD)/unparsable \
	        tests/cases/suffix_unparsable.sv > $(LOCKSTEP_BAD)/suffix.log 2>&1; then \
	    echo "LOCKSTEP: the renaming script passed a file that it cannot parse"; exit 1; \
	fi
	@grep 'suffix_modules: FAIL' $(LOCKSTEP_BAD)/suffix.log \
	    || { echo "LOCKSTEP: the renaming script failed without its message"; exit 1; }

# Mutants that the sign-off's draw left alive: place 2j+1 of each request
# queue pair loading whenever the pair's gate is open, which only a queue of
# 15 or 16 requests shows, and a table entry loading whenever its gate is
# open, which a full table shows, since the next entry to close is then the
# oldest one still held. The bench must fail on each with an output mismatch.
MUTANT_BAD     := $(LOW_POWER_BENCH_DIR)/mutant_bad
MUTANT_PATCHES := tests/cases/mutant_queue_pair.patch tests/cases/mutant_table_hold.patch

low-power-mutant-bad: $(BENCH_PATCHED_MADE) $(BENCH_RENAMED_RTL_DIR)/.renamed
	$(call require,$(BENCH_PATCHED_RTL) $(LOCKSTEP_BENCH) $(MUTANT_PATCHES),LOCKSTEP)
	$(foreach patch,$(MUTANT_PATCHES),$(call mutant_run,$(patch)))

# $(call mutant_run,PATCH): the lockstep bench on the gated RTL with one
# mutant, which must fail it with an output mismatch
define mutant_run
@$(call faulty_copy,$(MUTANT_BAD)/$(basename $(notdir $(1))),$(1)) \
    || { echo "LOCKSTEP: the mutant $(1) did not apply"; exit 2; }
@printf '%s\n' $(KIT_MODELS) $(addprefix $(MUTANT_BAD)/$(basename $(notdir $(1)))/rtl/,$(BENCH_RTL_NAMES)) \
    $(BENCH_RENAMED_RTL) $(LOCKSTEP_BENCH) +seed=1 > $(MUTANT_BAD)/$(basename $(notdir $(1)))/files.f
@if $(call check_simulation,$(MUTANT_BAD)/$(basename $(notdir $(1)))/files.f,low_power_lockstep_tb,$(MUTANT_BAD)/$(basename $(notdir $(1)))/simulation.log); then \
    echo "LOCKSTEP: the bench passed with the mutant $(1)"; exit 1; \
fi
@grep -E '^ERROR.*LOCKSTEP mismatch at cycle [0-9]+ on ' $(MUTANT_BAD)/$(basename $(notdir $(1)))/simulation.log \
    || { echo "LOCKSTEP: the bench failed on the mutant $(1) without an output mismatch"; exit 1; }
@echo "LOCKSTEP: the bench failed with the mutant $(1), as it must"

endef

# Each bank class with one gate enable held at 1. The bench must fail on
# each with the class's own message, so this target fails when it passes.
GATING_BANKS_BAD     := $(LOW_POWER_BENCH_DIR)/gating_bad
GATING_BANKS_CLASSES := table slot field queue fifo counter read

low-power-gating-bad: $(BENCH_PATCHED_MADE)
	$(call require,$(BENCH_PATCHED_RTL) $(GATING_BANKS_BENCH) \
	    $(foreach class,$(GATING_BANKS_CLASSES),tests/cases/gate_held_open_$(class).patch),GATING BANKS)
	@status=0; \
	for class in $(GATING_BANKS_CLASSES); do \
	    folder=$(GATING_BANKS_BAD)/$$class; \
	    $(call faulty_copy,$$folder,tests/cases/gate_held_open_$$class.patch) \
	        || { echo "GATING BANKS: the fault $$class did not apply"; status=1; continue; }; \
	    printf '%s\n' $(KIT_MODELS) $(addprefix $$folder/rtl/,$(BENCH_RTL_NAMES)) \
	        $(GATING_BANKS_BENCH) +seed=1 > $$folder/files.f; \
	    if $(call check_simulation,$$folder/files.f,low_power_gating_tb,$$folder/simulation.log); then \
	        echo "GATING BANKS: the bench passed with a $$class gate held open"; status=1; \
	    elif ! grep -m 1 "^ERROR.*GATING $$class:" $$folder/simulation.log; then \
	        echo "GATING BANKS: the bench failed on the $$class fault without its message"; status=1; \
	    fi; \
	done; \
	if [ $$status -eq 0 ]; then \
	    echo "GATING BANKS: the bench failed on every held-open class with its message, as it must"; \
	fi; \
	exit $$status

.DEFAULT_GOAL := $(low_power_bench_default_goal)
