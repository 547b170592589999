# ============================================================================
# eco_scope.tcl  Production limits on the base layout
# ============================================================================

source [file join [file dirname [info script]] eco_common.tcl]

set ::clock_tree_built 1
open_scenes final
read_scene_parasitics $build_dir/final
set eco_macro_rows [macro_rows]

# ----------------------------------------------------------------------------
# Change budget
# ----------------------------------------------------------------------------

set counted [llength [counted_insts]]
set budget  [expr {int(floor($eco_budget_share * $counted))}]

# ----------------------------------------------------------------------------
# Timing and transitions
# ----------------------------------------------------------------------------

set figures [scene_figures]

set file [open $eco_dir/scope.rpt w]
puts $file [format "%-28s %d" counted_instances $counted]
puts $file [format "%-28s %d" change_budget $budget]
puts $file [format "%-28s %.3f" hold_margin_ns $eco_hold_margin]
puts $file ""
write_scene_table $file $figures
puts $file ""
write_class_table $file $figures
close $file
write_net_list $eco_dir/scope_nets.rpt $figures

# Worst paths for the record
foreach scene [scene_names] {
    report_checks -path_delay min -scenes $scene -group_path_count 3 -fields {slew cap fanout} \
        -digits 3 >> $eco_dir/scope_hold.rpt
}
report_checks -path_delay max -scenes func_slow -group_path_count 3 -fields {slew cap fanout} \
    -digits 3 > $eco_dir/scope_setup.rpt

set file [open $eco_dir/scope.rpt]
puts [read $file]
close $file
