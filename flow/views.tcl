# ============================================================================
# views.tcl  Timing model and abstract of one corner
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set corner    $::env(FLOW_CORNER)
set views_dir $::env(FLOW_VIEWS)

# ----------------------------------------------------------------------------
# Loading
# ----------------------------------------------------------------------------

set typ_libs [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $sram_masters {
    lappend typ_libs $kit_dir/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
set corner_libs [dict create \
    slow_1p08V_125C $slow_libs \
    typ_1p20V_25C   $typ_libs \
    fast_1p32V_m40C $fast_libs]

# Libraries of this corner alone, because a session with several corners
# mixes their figures: the fast model then took the slow minimum period
if {![dict exists $corner_libs $corner]} {
    error "views: no libraries for corner $corner"
}
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
read_db $build_dir/final.odb
read_spef $::env(FLOW_SPEF)
report_parasitic_annotation

# Propagated clocks, and port budgets from the built tree
set ::clock_tree_built 1

# No input driver of the SDC may be counted into the arcs, the clock port's
# least of all, so set_driving_cell does nothing while the file is read
set dropped_drivers 0
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
    incr ::dropped_drivers
}
read_sdc $sdc_file
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
puts "views: $dropped_drivers set_driving_cell lines left out of $sdc_file"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
    $views_dir/${design_name}_$corner.lib

# Abstract with the keep-out left open
if {$::env(FLOW_ABSTRACT) ne ""} {
    source [file join [file dirname [info script]] abstract.tcl]
}
