# ============================================================================
# check_keepout.tcl  Utilization and keep-out of the routed layout
# ============================================================================
#
# Run as a script of the layout tool, with CHECK_DEF naming
# the routed layout, CHECK_FLOORPLAN_DEF the floorplan and MIN_FREE_ROW_PCT
# the row area that must stay free of cells.

source [file join [file dirname [info script]] .. flow settings.tcl]

set failures {}

proc fail {text} {
    lappend ::failures $text
    puts "FAIL  $text"
}

proc overlaps {box} {
    expr {[$box xMin] < $::keep_x1 && $::keep_x0 < [$box xMax] &&
          [$box yMin] < $::keep_y1 && $::keep_y0 < [$box yMax]}
}

proc microns {value} {
    format %.2f [expr {$value / double($::dbu)}]
}

# Names of the layers among Metal1 to Metal4
proc low_layer_names {layers} {
    set names {}
    foreach layer $layers {
        if {$layer in $::low_layers} {
            lappend names [$layer getName]
        }
    }
    return $names
}

if {[catch {

    foreach name {CHECK_DEF CHECK_FLOORPLAN_DEF MIN_FREE_ROW_PCT} {
        if {![info exists ::env($name)]} {
            error "$name must be set"
        }
    }
    foreach name {CHECK_DEF CHECK_FLOORPLAN_DEF} {
        if {![file readable $::env($name)]} {
            error "cannot read $::env($name)"
        }
    }
    set min_free $::env(MIN_FREE_ROW_PCT)
    if {![string is double -strict $min_free]} {
        error "MIN_FREE_ROW_PCT is not a number: $min_free"
    }

    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_def $::env(CHECK_DEF)

    set tech  [ord::get_db_tech]
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set core  [$block getCoreArea]

    # ------------------------------------------------------------------------
    # Outline and utilization
    # ------------------------------------------------------------------------

    # The floorplan DEF is read as text, since one session holds one block
    set file [open $::env(CHECK_FLOORPLAN_DEF)]
    set text [read $file]
    close $file
    if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> x0 y0 x1 y1]} {
        error "the floorplan DEF has no rectangular DIEAREA"
    }
    if {$x0 != [$die xMin] || $y0 != [$die yMin] || $x1 != [$die xMax] || $y1 != [$die yMax]} {
        fail "the die differs from the floorplan's"
    }
    if {![llength [$block getRows]]} {
        error "the layout has no rows"
    }

    # Fill and decap cells are left out, so the figures hold with the rows
    # filled.
    set cell_area  0.0
    set macro_area 0.0
    set cells      0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] ne "CORE_SPACER"} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    if {!$cells} {
        error "the layout holds no standard cells"
    }
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + [$box dx] * double([$box dy]) / ($dbu * $dbu)}]
    }
    set core_area   [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    set free        [expr {100.0 * (1.0 - $cell_area / $row_area)}]
    puts [format "cells           %8d  %12.1f um2" $cells $cell_area]
    puts [format "macros                    %12.1f um2" $macro_area]
    puts [format "core                      %12.1f um2" $core_area]
    puts [format "utilization     %7.2f%%" $utilization]
    puts [format "free row area   %7.2f%%  least %s%%" $free $min_free]
    if {$free < $min_free} {
        fail [format "only %.2f%% of the row area is free of cells, %s%% must be" $free $min_free]
    }

    # ------------------------------------------------------------------------
    # Keep-out box
    # ------------------------------------------------------------------------

    # The corner is taken to the die edges, as the floorplan's routing
    # obstructions are, so that wires in the margin beside it count too.
    set grid_x [expr {round([[lindex [$block getRows] 0] getSpacing])}]
    set row_y  [[[lindex [$block getRows] 0] getSite] getHeight]
    set keep_x0 [expr {[$core xMin] + int(floor((1.0 - $keepout_width_share) * [$core dx] / $grid_x + 1e-6)) * $grid_x}]
    set keep_y1 [expr {[$core yMin] + int(ceil($keepout_height_share * [$core dy] / $row_y - 1e-6)) * $row_y}]
    if {[llength $keepout_size] == 2} {
        set keep_units [[ord::get_db_block] getDbUnitsPerMicron]
        set keep_x0 [expr {[$core xMax] - int(ceil([lindex $keepout_size 0] * $keep_units / $grid_x - 1e-6)) * $grid_x}]
        set keep_y1 [expr {[$core yMin] + int(ceil([lindex $keepout_size 1] * $keep_units / $row_y - 1e-6)) * $row_y}]
    }
    set keep_x1 [$die xMax]
    set keep_y0 [$die yMin]
    puts "keep-out        [microns $keep_x0] [microns $keep_y0]  [microns $keep_x1] [microns $keep_y1] um"

    set low_layers {}
    foreach name $keepout_layers {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} {
            error "the technology has no layer $name"
        }
        lappend low_layers $layer
    }

    # ------------------------------------------------------------------------
    # Cells
    # ------------------------------------------------------------------------

    set instances 0
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            fail "cell [$inst getName] is not placed"
            continue
        }
        incr instances
        if {[overlaps [$inst getBBox]]} {
            fail "cell [$inst getName] ([[$inst getMaster] getName]) lies in the keep-out"
        }
    }

    # ------------------------------------------------------------------------
    # Supply wires
    # ------------------------------------------------------------------------

    set special_shapes 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                incr special_shapes
                if {![overlaps $shape]} {
                    continue
                }
                if {[$shape isVia]} {
                    set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
                    set layers [list [$via getBottomLayer] [$via getTopLayer]]
                } else {
                    set layers [list [$shape getTechLayer]]
                }
                foreach name [low_layer_names $layers] {
                    fail "[$net getName] has a supply shape on $name in the keep-out"
                }
            }
        }
    }

    # ------------------------------------------------------------------------
    # Signal wires
    # ------------------------------------------------------------------------

    set routed_nets 0
    set wire_shapes 0
    set path_iterator [odb::dbWirePathItr]
    set path          [odb::dbWirePath]
    set path_shape    [odb::dbWirePathShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        incr routed_nets
        $path_iterator begin $wire
        while {[$path_iterator getNextPath $path]} {
            while {[$path_iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                incr wire_shapes
                if {![overlaps $shape]} {
                    continue
                }
                if {[$shape isVia]} {
                    set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                    set layers [list [$via getBottomLayer] [$via getTopLayer]]
                } else {
                    set layers [list [$shape getTechLayer]]
                }
                foreach name [low_layer_names $layers] {
                    fail "net [$net getName] has a wire on $name in the keep-out"
                }
            }
        }
    }

    # ------------------------------------------------------------------------
    # Pins
    # ------------------------------------------------------------------------

    set pin_shapes 0
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                incr pin_shapes
                if {[$box getTechLayer] in $low_layers && [overlaps $box]} {
                    fail "pin [$bterm getName] lies in the keep-out on [[$box getTechLayer] getName]"
                }
            }
        }
    }

    puts "examined        $instances cells, $special_shapes supply shapes,\
        $wire_shapes wire shapes of $routed_nets routed nets, $pin_shapes pin shapes"

} message]} {
    fail "the check could not run: $message"
    puts $::errorInfo
}

if {[llength $failures]} {
    puts "CHECK KEEPOUT: FAIL ([llength $failures] faults)"
    exit 1
}
puts [format "CHECK KEEPOUT: PASS (utilization %.2f%%, keep-out clear)" $utilization]
exit 0
