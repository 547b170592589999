# ============================================================================
# shift_fast.sdc  Scan shift mode constraints, 150 MHz grade
# ============================================================================

# Set to 1 by the flow once the clock tree exists; port budgets then count
# from the mean register clock arrival instead of the ideal clock edge.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Every flop shifts on clk. The clock gates are open through their test
# enable, so the divider passes clk and no axi_clk is declared.
create_clock -name clk -period 50.000 -waveform {0.000 25.000} [get_ports clk]

set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold  0.060 [all_clocks]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode holds test_mode and scan_en high: the clock gates are open, the
# reset synchronizers are bypassed and every flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates and design limits
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_max_transition 0.800 [current_design]
set_max_transition 0.600 -clock_path [all_clocks]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]

set_load 0.010 [all_outputs]
set_load 0.020 [get_ports frame_*]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]

# Every port but the clock, against clk
set data_inputs [all_inputs -no_clocks]
set_input_delay  {*}$core_arrival -max 10.000 $data_inputs
set_input_delay  {*}$core_arrival -min  0.000 $data_inputs
set_output_delay {*}$core_arrival -max 10.000 [all_outputs]
set_output_delay {*}$core_arrival -min  0.000 [all_outputs]
