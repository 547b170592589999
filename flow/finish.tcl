# ============================================================================
# finish.tcl  Fillers, layout checks and the final views
# ============================================================================

source [file join [file dirname [info script]] scenes.tcl]

set ::clock_tree_built 1
open_scenes detail_route

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------

filler_placement $filler_cells
check_placement -verbose
global_connect
check_supply_pins

# ----------------------------------------------------------------------------
# Layer and keep-out checks
# ----------------------------------------------------------------------------

# Signal wiring stays at or below the top signal layer, and no signal wire
# on a layer of the keep-out's obstructions enters it
lassign [split $signal_layers -] bottom_layer top_layer
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

set keepout {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict lappend keepout [[$box getTechLayer] getName] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc shape_overlaps {shape boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
            return 1
        }
    }
    return 0
}

# Layers that a wire shape or via touches
proc shape_layers {shape} {
    if {![$shape isVia]} {
        return [list [$shape getTechLayer]]
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        set via [$shape getVia]
    }
    list [$via getBottomLayer] [$via getTopLayer]
}

set high_shapes    0
set keepout_shapes 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        foreach layer [shape_layers $shape] {
            if {[$layer getType] ne "ROUTING"} {
                continue
            }
            if {[$layer getRoutingLevel] > $top_level} {
                incr high_shapes
            }
            set name [$layer getName]
            if {[dict exists $keepout $name] && [shape_overlaps $shape [dict get $keepout $name]]} {
                incr keepout_shapes
            }
        }
    }
}
if {$high_shapes || $keepout_shapes} {
    error "layout: $high_shapes signal shapes above $top_layer, $keepout_shapes in the keep-out"
}

set antenna_nets [check_antennas -report_file $build_dir/final_antennas.rpt]
if {$antenna_nets} {
    error "layout: $antenna_nets nets break the antenna rules"
}

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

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
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 \
    > $build_dir/final_setup.rpt
file delete -force $build_dir/final_hold.rpt
foreach scene [scene_names] {
    report_checks -path_delay min -scene $scene -group_path_count 5 -fields {slew cap fanout} -digits 3 \
        >> $build_dir/final_hold.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/final_electrical.rpt
write_figures final
