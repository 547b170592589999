# ============================================================================
# global_route.tcl  Global routing, repair on its wires, antennas
# ============================================================================

source [file join [file dirname [info script]] scenes.tcl]

set ::clock_tree_built 1
open_scenes cts

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The total overflow from the router's final congestion table
proc route_globally {args} {
    utl::teeStringBegin
    global_route -verbose {*}$args
    set messages [utl::teeStringEnd]
    if {![regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $messages -> overflow]} {
        error "global route: no congestion table in the router's report"
    }
    return $overflow
}

# The first route only prices the wires for repair, so some overflow is
# taken there
set first_overflow [route_globally -allow_congestion]

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

# Wires that go round a macro row or the keep-out are longer than placement
# assumed, so slew and timing are repaired again on the routes. The design
# is then routed again as a whole: routing only the changed nets into the
# full channels between the macros sent them round the rows.
estimate_parasitics -global_routing
repair_design -max_wire_length $max_wire_length \
    -slew_margin $design_slew_margin -cap_margin $design_slew_margin
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
if {$repair_after_timing} {
    repair_design -max_wire_length $max_wire_length \
        -slew_margin $design_slew_margin -cap_margin $design_slew_margin
}
detailed_placement
check_placement -verbose

set overflow [route_globally -congestion_report_file $build_dir/global_route_congestion.rpt]
if {$overflow > 0} {
    error "global route: overflow of $overflow tracks"
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose
set antenna_nets [check_antennas -report_file $build_dir/global_route_antennas.rpt]

global_connect
check_supply_pins

save_stage global_route
write_guides $build_dir/global_route.guide

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 \
    > $build_dir/global_route_setup.rpt
file delete -force $build_dir/global_route_hold.rpt
foreach scene [scene_names] {
    report_checks -path_delay min -scene $scene -group_path_count 5 -fields {slew cap fanout} -digits 3 \
        >> $build_dir/global_route_hold.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/global_route_electrical.rpt
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
write_figures global_route [dict create first_overflow_tracks $first_overflow overflow_tracks $overflow electrical_violations $electrical antenna_nets $antenna_nets]
