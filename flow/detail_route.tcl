# ============================================================================
# detail_route.tcl  Detailed routing, antennas and repair on extracted wires
# ============================================================================

source [file join [file dirname [info script]] scenes.tcl]

set ::clock_tree_built 1
open_scenes global_route

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use
lassign [split $signal_layers -] bottom_layer top_layer

proc route_in_detail {} {
    detailed_route -output_drc $::build_dir/detail_route_drc.rpt \
        -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer -verbose 1
}

# Nets of the pins over their transition limit in the slow scenes
proc slew_nets {} {
    set nets {}
    foreach scene [scene_names] {
        if {![string match *_slow $scene]} {
            continue
        }
        sta::redirect_string_begin
        report_check_types -max_slew -violators -scenes $scene -digits 3
        set text [sta::redirect_string_end]
        foreach line [split $text \n] {
            if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin]} {
                set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
                if {$net ne ""} {
                    dict set nets [get_full_name $net] 1
                }
            }
        }
    }
    dict keys $nets
}

if {$channel_buffers} {
    source [file join [file dirname [info script]] channels.tcl]
    set row_channels [macro_channels]
}

# Counts of broken slew, capacitance and fanout limits, of scenes that fail
# setup or hold, and of scenes whose setup slack is under the routed margin
proc open_faults {} {
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
        + [sta::max_fanout_violation_count]}]
    set setup 0
    set hold 0
    set thin 0
    foreach scene [scene_names] {
        set slack [worst_slack -max -scene $scene]
        incr setup [expr {$slack < 0.0}]
        incr thin  [expr {$slack < $::routed_setup_margin}]
        incr hold  [expr {[worst_slack -min -scene $scene] < 0.0}]
    }
    dict create electrical $electrical setup $setup hold $hold thin $thin
}

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

route_in_detail

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# Nets that cross a macro row through a full channel can come out several
# times longer than their global route, so the routed design is extracted
# and the nets that break a limit are repaired and routed again. The slew
# margin keeps a rerouted net from landing just over its limit.
extract_scenes $build_dir/detail_route
set faults [open_faults]

# Routed nets longer than channel_buffer_length that cross a macro row get a
# buffer in their channel in the first round, whatever their slew here
set long_nets {}
if {$channel_buffer_length > 0} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [$net getWire] eq "NULL"} {
            continue
        }
        if {[[$net getWire] getLength] > $channel_buffer_length * $dbu} {
            lappend long_nets [$net getName]
        }
    }
    puts "detailed route: [llength $long_nets] nets longer than $channel_buffer_length um"
}

set repair_round 0
while {([tcl::mathop::+ {*}[dict values $faults]] > 0 || [llength $long_nets]) && $repair_round < $repair_rounds} {
    global_route -start_incremental
    foreach name $long_nets {
        if {[llength [buffer_in_channel $name $channel_buffer channel]]} {
            puts "detailed route: channel buffer on $name, [llength $long_nets] long nets"
        }
    }
    set long_nets {}

    # From the second round, a net across a macro row that is still over its
    # limit gets a buffer in the channel that the router takes it through
    if {$channel_buffers && $repair_round > 0} {
        foreach name [slew_nets] {
            if {[[sta::sta_to_db_net [get_nets $name]] isDoNotTouch]} {
                continue
            }
            if {[llength [buffer_in_channel $name $channel_buffer channel]]} {
                puts "detailed route: channel buffer on $name"
            }
        }
    }
    repair_design -slew_margin $routed_slew_margin -cap_margin $routed_slew_margin
    if {[dict get $faults setup]} {
        repair_timing -setup -skip_pin_swap
    } elseif {[dict get $faults thin]} {
        repair_timing -setup -skip_pin_swap -setup_margin $routed_setup_margin
    }
    if {[dict get $faults hold]} {
        repair_timing -hold -hold_margin $hold_margin
    }
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    route_in_detail
    incr repair_round
    extract_scenes $build_dir/detail_route
    set faults [open_faults]
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The router cures what it can at the end of each run. What is left gets
# diodes and the nets are routed again, a few rounds at most.
set antenna_nets [check_antennas -report_file $build_dir/detail_route_antennas.rpt]
set antenna_round 0
while {$antenna_nets > 0 && $antenna_round < $antenna_rounds} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_placement
    check_placement -verbose
    route_in_detail
    set antenna_nets [check_antennas -report_file $build_dir/detail_route_antennas.rpt]
    incr antenna_round
}

# Extraction in a plain OpenROAD session drops the router's patches, so a
# last pass puts them back before the database is written.
route_in_detail

# ----------------------------------------------------------------------------
# Saving
# ----------------------------------------------------------------------------

# Router markers left in its final report, one per violation
set markers 0
if {[file exists $build_dir/detail_route_drc.rpt]} {
    set file [open $build_dir/detail_route_drc.rpt]
    set markers [regexp -all {violation type:} [read $file]]
    close $file
}

global_connect
check_supply_pins
save_stage detail_route

set failing_scenes [expr {[dict get $faults setup] + [dict get $faults hold]}]
write_figures detail_route [dict create router_markers $markers antenna_nets $antenna_nets \
    antenna_rounds $antenna_round repair_rounds $repair_round \
    electrical_violations [dict get $faults electrical] failing_scenes $failing_scenes]

if {$markers || $antenna_nets || [dict get $faults electrical] || $failing_scenes} {
    error "detailed route: $markers router markers, $antenna_nets antenna nets,\
        [dict get $faults electrical] limit violations and $failing_scenes failing scenes left"
}
