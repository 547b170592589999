# ============================================================================
# func_fast.sdc  Functional mode constraints, 150 MHz grade
# ============================================================================

# Set to 1 by the flow once the clock tree exists; port budgets then count
# from the mean register clock arrival instead of the ideal clock edge.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk -period 6.666 -waveform {0.000 3.333} [get_ports clk]

# axi_clk is made inside the block by the divider's clock gate, so it is
# declared on the gate output pin. Edges 1, 2 and 5 of clk give a 13.332 ns
# period that is high for 3.333 ns.
set axi_clock_gate [get_cells -hierarchical *u_clock_divider*u_gate*u_cell]
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} \
    [get_pins -of_objects $axi_clock_gate -filter "direction == output"]

set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold  0.060 [all_clocks]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds the test pins off: scan flops load D and the reset
# synchronizers are in the path.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# The neighbours are those of the 133 MHz revisions, so every outside delay
# keeps its time in ns and the block keeps the rest of the shorter period.

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set axi_arrival  [at_mean_arrival axi_clk]

# Column buses
set column_inputs  [get_ports -filter "direction == input"  col*]
set column_outputs [get_ports -filter "direction == output" col*]
set_input_delay  {*}$core_arrival -max 3.000 $column_inputs
set_input_delay  {*}$core_arrival -min 0.000 $column_inputs
set_output_delay {*}$core_arrival -max 3.000 $column_outputs
set_output_delay {*}$core_arrival -min 0.000 $column_outputs

# Readout request
set readout_inputs [get_ports rdo_*]
set_input_delay  {*}$core_arrival -max 3.750 $readout_inputs
set_input_delay  {*}$core_arrival -min 0.000 $readout_inputs

# Frame port
set frame_inputs  [get_ports -filter "direction == input"  frame_*]
set frame_outputs [get_ports -filter "direction == output" frame_*]
set_input_delay  {*}$core_arrival -max 3.400 $frame_inputs
set_input_delay  {*}$core_arrival -min 0.000 $frame_inputs
set_output_delay {*}$core_arrival -max 3.400 $frame_outputs
set_output_delay {*}$core_arrival -min 0.000 $frame_outputs

# AXI4-Lite slave and its reset
set axi_inputs  [get_ports -filter "direction == input"  s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay  {*}$axi_arrival -max 6.000 $axi_inputs
set_input_delay  {*}$axi_arrival -min 0.000 $axi_inputs
set_output_delay {*}$axi_arrival -max 6.000 $axi_outputs
set_output_delay {*}$axi_arrival -min 0.000 $axi_outputs

# Clock phase, core reset, test and scan
set other_inputs  [get_ports {axi_clk_en rst_n test_mode scan_en scan_in*}]
set other_outputs [get_ports scan_out*]
set_input_delay  {*}$core_arrival -max 3.000 $other_inputs
set_input_delay  {*}$core_arrival -min 0.000 $other_inputs
set_output_delay {*}$core_arrival -max 3.000 $other_outputs
set_output_delay {*}$core_arrival -min 0.000 $other_outputs
