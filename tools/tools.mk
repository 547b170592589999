# ============================================================================
# tools.mk  Command lines of the synthesis, layout and check tools
# ============================================================================

SYNTHESIS     := gatesyn
LAYOUT        := laypnr
SIMULATOR     := poppy
EQUIVALENCE   := eqcheck
TOOL_THREADS  ?= 8

PLATFORM_VIEWS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
KIT_VIEWS      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# Words of the event buffer SRAMs: 512 in the deep derivative
SRAM_WORDS     ?= 256
SLOW_LIBERTY   := $(PLATFORM_VIEWS)/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(KIT_VIEWS)/RM_IHPSG13_1P_$(SRAM_WORDS)x32_c2_bm_bist_slow_1p08V_125C.lib \
                  $(KIT_VIEWS)/RM_IHPSG13_1P_$(SRAM_WORDS)x64_c2_bm_bist_slow_1p08V_125C.lib

# ----------------------------------------------------------------------------
# Synthesis and layout
# ----------------------------------------------------------------------------

# $(call synthesize,OUTPUT_DIR,SDC,RTL_FILES,LOG)
synthesize = SYNTH_SRAM_WORDS=$(SRAM_WORDS) $(SYNTHESIS) tools/synth.tcl $(1) $(2) $(TOOL_THREADS) $(3) > $(4) 2>&1

# $(call layout_stage,SCRIPT,LOG); the script reads FLOW_BUILD, FLOW_SDC,
# FLOW_THREADS and, for the floorplan, FLOW_NETLIST
layout_stage = FLOW_THREADS=$(TOOL_THREADS) $(LAYOUT) -exit $(1) > $(2) 2>&1

# The own layout checks read DEF files in a session of the layout tool
LAYOUT_CHECK = $(LAYOUT) -no_init -exit

# Options of the detailed router that cure antennas by metal bridges alone
# and add no cells
ROUTE_BRIDGES_ONLY := -bridge_antennas

# The same for a metal-only edit, whose route also leaves timing out
ROUTE_METAL_ONLY := -bridge_antennas -no_timing

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# $(call simulate,FILE_LIST,TOP,SEED,LOG)
simulate = $(SIMULATOR) sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The RTL without the scan outputs, which only the stitched netlist drives:
# $(call equivalence_reference,OUTPUT,RTL_FILES,LOG)
equivalence_reference = $(SYNTHESIS) ref --top warrigal_enc $(addprefix --lib ,$(SLOW_LIBERTY)) \
    --remove-port scan_out --findings $(1).found -o $(1) $(2) > $(3) 2>&1

# The checker refuses inputs behind a link or in its own folder, so it runs in
# the real folder with its inputs in in/: $(call equivalence_check,FOLDER,LOG)
equivalence_check = cd "$$(realpath $(1))" && $(EQUIVALENCE) --config job.yaml > $(2) 2>&1

# Job for the placed netlist against the RTL in functional mode: scan_en
# held low, both clocks by their source, synthesis stages as hints
define equivalence_job
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: 'warrigal_enc'
verilog_design2_top: 'warrigal_enc'
liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(SLOW_LIBERTY),'$(lib)'))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $(TOOL_THREADS)
budget_wall_s: 1800
report_json: 'report.json'
endef
comma := ,

# Job for the low-power revision's placed netlist against the released RTL:
# registers paired one to one, each clock gate read as the load enable of
# the registers below it, scan_en held low. The checker takes only a
# netlist as the candidate, so the gated RTL comes in through its own
# placed netlist, which the flow's proof holds equal to it.
define gated_rtl_job
input_paths:
  - ['in/released.v', 'in/released.v.boxes']
  - ['in/netlist.v', 'in/released.v.boxes']
verilog_design1_top: 'warrigal_enc'
verilog_design2_top: 'warrigal_enc'
liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(SLOW_LIBERTY),'$(lib)'))]
registers: paired
clock_gates: as_enables
golden_x: free
coarse_cells: true
clock: ['clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $(TOOL_THREADS)
budget_wall_s: 1800
report_json: 'report.json'
endef

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

CHECK_THREADS ?= 4

# Four-state simulation of a testbench on RTL or on a netlist with the kit's
# cell models, whose specify blocks are switched off, so that cells switch
# without delay: $(call check_simulation,FILE_LIST,TOP,LOG[,DEFINES])
check_simulation = $(SIMULATOR) sim -nospecify --threads $(CHECK_THREADS) $(addprefix -D,$(4)) \
    -f $(1) --top $(2) --seed 1 > $(3) 2>&1
