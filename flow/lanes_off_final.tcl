# ============================================================================
# lanes_off_final.tcl  Spliced layout, its checks, views and timing
# ============================================================================

source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] lanes_off_common.tcl]

set ::clock_tree_built 1
set start_dir $build_dir
set build_dir $::env(LANES_OFF_OUT)

foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
}
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $build_dir/spliced.def
dict for {mode sdc} $mode_sdcs {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs
}
read_mode_constraints
source $wire_rc_file
set_clock_wire_rc
restore_cut_resistance
set_mode func
set eco_macro_rows [macro_rows]
set row_channels [macro_channels]

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_placement -verbose
check_supply_pins
set antenna_nets [check_antennas -report_file $build_dir/final_antennas.rpt]

# Written before extraction, which would drop the router's patches
save_stage final
write_verilog -remove_cells $filler_cells $build_dir/final.v

# What the GDS merge reads, one item a line
set file [open $build_dir/final_layout.txt w]
puts $file "top   $design_name"
puts $file "def   [file normalize $build_dir/final.def]"
puts $file "tech  $layout_tech_file"
puts $file "map   $layer_map_file"
puts $file "empty $empty_cell_pattern"
foreach lef [concat [list $tech_lef] $cell_lefs] {
    puts $file "lef   $lef"
}
foreach gds $cell_gds_files {
    puts $file "gds   $gds"
}
close $file

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

extract_scenes $build_dir/final
set figures [scene_figures]
set slew_nets 0
set clock_pins 0
set failing {}
dict for {scene values} $figures {
    incr slew_nets [dict size [dict get $values slew_nets]]
    incr clock_pins [dict get $values clock_pins]
    if {[dict get $values setup_wns] < 0.0 || [dict get $values hold_wns] < 0.0} {
        lappend failing $scene
    }
}

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 \
    > $build_dir/final_setup.rpt
file delete -force $build_dir/final_hold.rpt
foreach scene [scene_names] {
    report_checks -path_delay min -scene $scene -group_path_count 5 -fields {slew cap fanout} -digits 3 \
        >> $build_dir/final_hold.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/final_electrical.rpt

set file [open $build_dir/changed_paths.rpt w]
puts $file "Changed paths on the final layout, worst slack (ns)"
write_changed_paths $file
close $file

write_figures final [dict create antenna_nets $antenna_nets slew_nets $slew_nets \
    clock_slew_pins $clock_pins]

if {$antenna_nets || $slew_nets || $clock_pins || [llength $failing]} {
    error "lanes_off: $antenna_nets antenna nets, $slew_nets slow nets, $clock_pins clock pins,\
        timing missed in {$failing}"
}
