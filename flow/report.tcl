# ============================================================================
# report.tcl  Placed timing, utilization and constraint checks
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 \
    > $build_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    > $build_dir/place_hold.rpt

set summary [open $build_dir/place_summary.rpt w]
puts $summary [format "setup_wns_ns     %.3f" [worst_slack -max]]
puts $summary [format "setup_tns_ns     %.3f" [total_negative_slack -max]]
puts $summary [format "hold_wns_ns      %.3f" [worst_slack -min]]
puts $summary [format "hold_tns_ns      %.3f" [total_negative_slack -min]]

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set cells      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts $summary [format "cells            %d" $cells]
puts $summary [format "cell_area_um2    %.1f" $cell_area]
puts $summary [format "macro_area_um2   %.1f" $macro_area]
puts $summary [format "core_area_um2    %.1f" $core_area]
puts $summary [format "utilization      %.4f" [expr {($cell_area + $macro_area) / $core_area}]]
close $summary

report_tns
report_wns
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/place_electrical.rpt

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_constraints $build_dir/place_constraints.rpt
