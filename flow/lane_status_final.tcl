# ============================================================================
# lane_status_final.tcl  Spliced layout, its checks, views and timing
# ============================================================================

source [file join [file dirname [info script]] eco_common.tcl]

set ::clock_tree_built 1
set build_dir $::env(LANE_STATUS_OUT)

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

# ----------------------------------------------------------------------------
# Changed paths and nets
# ----------------------------------------------------------------------------

# Worst slack of the paths that the arguments select, or "none"
proc worst_path_slack {args} {
    set worst none
    foreach path [find_timing_paths {*}$args -group_path_count 10000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq "none"} {
        return none
    }
    format %.3f $worst
}

set data_pins {}
for {set bit 0} {$bit < 5} {incr bit} {
    lappend data_pins [get_pins -of_objects [get_cells "u_axi_regs.s_axi_rdata\\\[$bit\\\]*"] -filter "lib_pin_name == D"]
}
set enable_clocks [get_pins -of_objects [get_cells "g_lane*.u_lane.u_col_merge.event_enabled*"] \
    -filter "lib_pin_name == CLK"]
set classes [list \
    "enable to read data"  [list -from $enable_clocks -to $data_pins] \
    "address to read data" [list -from [get_ports s_axi_araddr*] -to $data_pins] \
    "read data D pins"     [list -to $data_pins] \
    "from enable regs"     [list -from $enable_clocks]]

set file [open $build_dir/changed_paths.rpt w]
puts $file "Changed paths on the final layout, worst slack (ns)"
puts $file [format "%-12s %-22s %10s %10s" scene class max_ns min_ns]
foreach scene [scene_names] {
    foreach {label selection} $classes {
        set late [worst_path_slack {*}$selection -path_delay max -scenes $scene]
        set early [worst_path_slack {*}$selection -path_delay min -scenes $scene]
        puts $file [format "%-12s %-22s %10s %10s" $scene $label $late $early]
    }
}

# Slew at every load of each changed net, worst over the loads
proc read_names {path} {
    set file [open $path]
    set names [split [string trim [read $file]] \n]
    close $file
    return $names
}
set changed [concat [read_names $build_dir/reroute.txt] [read_names $build_dir/branch.txt]]
puts $file ""
puts $file "Changed nets: worst slew at a load over the scenes (ns), limit 0.8, and wire length (um)"
puts $file [format "%-48s %8s %8s" net slew length]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slow_nets 0
foreach name $changed {
    set net [get_nets -quiet [string map {\\ {}} $name]]
    if {$net eq ""} {
        error "lane_status: changed net $name not found in the timer"
    }
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > 0.8} {
        incr slow_nets
    }
    set length 0.0
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        set length [expr {[$wire getLength] / double($dbu)}]
    }
    puts $file [format "%-48s %8.3f %8.1f" $name $worst $length]
}
close $file

write_figures final [dict create antenna_nets $antenna_nets slew_nets $slew_nets \
    clock_slew_pins $clock_pins changed_slow_nets $slow_nets]

if {$antenna_nets || $slew_nets || $clock_pins || $slow_nets || [llength $failing]} {
    error "lane_status: $antenna_nets antenna nets, $slew_nets slow nets, $clock_pins clock pins,\
        $slow_nets slow changed nets, timing missed in {$failing}"
}
