# ============================================================================
# synth.tcl  Synthesis of warrigal_enc at the slow corner
# ============================================================================
#
# gatesyn tools/synth.tcl OUTPUT_DIR SDC_FILE THREADS RTL_FILES..

lassign $argv output_dir sdc_file threads
set rtl_files [lrange $argv 3 end]

# Standard cell views of the kit's layout platform, which sign-off reads, and
# the kit's own SRAM timing, whose load limits are in the file's units
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Standard cells first, since the first library sets the units. The deep
# derivative's event buffers are the 512-word macros.
set sram_words 256
if {[info exists ::env(SYNTH_SRAM_WORDS)]} {
    set sram_words $::env(SYNTH_SRAM_WORDS)
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${sram_words}x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${sram_words}x64_c2_bm_bist_slow_1p08V_125C.lib

# Without the technology LEF the library's wire load model is taken, which
# more than doubles the estimated wire delay on this process.
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef       $platform/lef/sg13g2_stdcell.lef

# Scan flops are swapped in after the floorplan, the clock gate without a
# test enable is never wanted, delay cells are left to hold repair in layout,
# and the design has no latch, bus keeper or three-state bus.
set_dont_use {
    sg13g2_sdf*
    sg13g2_lgcp_1
    sg13g2_dlygate4sd*
    sg13g2_dlh*
    sg13g2_dll*
    sg13g2_sighold
    sg13g2_ebufn_*
    sg13g2_einvn_*
}

# ----------------------------------------------------------------------------
# Register rules
# ----------------------------------------------------------------------------

# Registers keep their RTL names and polarity, and equal or constant ones are
# not merged. The replicated fill-offset registers of the merger rely on this.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

read_rtl -top warrigal_enc {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The 150 MHz grade is built at high effort, which took its worst path
# before layout from -0.99 to -0.70 ns at 6.666 ns
set effort {}
if {[info exists ::env(FLOW_REVISION)] && $::env(FLOW_REVISION) eq "fast"} {
    set effort {-effort high}
}

file mkdir $output_dir
synthesize {*}$effort -stages $output_dir/stages

report_results                    > $output_dir/results.txt
report_cell_usage                 > $output_dir/cell_usage.txt
report_checks -path_count 20      > $output_dir/paths.txt
report_check_types -violators     > $output_dir/electrical.txt
report_self_check                 > $output_dir/self_check.txt

write_netlist $output_dir/warrigal_enc.v
