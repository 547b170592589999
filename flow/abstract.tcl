# ============================================================================
# abstract.tcl  Block abstract with the keep-out left open
# ============================================================================

# Sourced by views.tcl with the final database loaded. The layout tool's
# writer is kept for the pins, because it gives their antenna data from the
# routed nets. Its obstructions close every layer over the whole outline, the
# keep-out included, so they are replaced by the footprint and obstructions
# below.

set abstract_file $::env(FLOW_ABSTRACT)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc microns {value} {
    regsub {\.?0+$} [format %.3f [expr {$value / double($::dbu)}]] {}
}

proc rect_set {box} {
    odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc clipped {box x0 y0 x1 y1} {
    list [expr {max([$box xMin], $x0)}] [expr {max([$box yMin], $y0)}] \
        [expr {min([$box xMax], $x1)}] [expr {min([$box yMax], $y1)}]
}

# Routing and cut layers of a wire, special wire or via shape
proc shape_layers {shape} {
    if {![$shape isVia]} {
        return [list [$shape getTechLayer]]
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        set via [expr {[catch {$shape getBlockVia} block_via] ? [$shape getVia] : $block_via}]
    }
    set layers {}
    foreach via_box [$via getBoxes] {
        set layer [$via_box getTechLayer]
        if {$layer ni $layers} {
            lappend layers $layer
        }
    }
    return $layers
}

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

# The floorplan's routing obstructions on the keep-out layers mark the
# corner out to the die edges
set keepout_box {}
foreach name $keepout_layers {
    set boxes {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $name} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[llength $boxes] != 1} {
        error "abstract: [llength $boxes] keep-out obstructions on $name, one expected"
    }
    if {$keepout_box eq ""} {
        set keepout_box [lindex $boxes 0]
    } elseif {[lindex $boxes 0] ne $keepout_box} {
        error "abstract: the keep-out obstruction on $name differs from the one on [lindex $keepout_layers 0]"
    }
}
lassign $keepout_box keep_x0 keep_y0 keep_x1 keep_y1
puts "abstract: keep-out [microns $keep_x0] [microns $keep_y0] [microns $keep_x1] [microns $keep_y1] um"

set outline   [rect_set $die]
set keepout   [odb::newSetFromRect $keep_x0 $keep_y0 $keep_x1 $keep_y1]
set footprint [odb::subtractSet $outline $keepout]

# ----------------------------------------------------------------------------
# Layers in use and shapes over the keep-out
# ----------------------------------------------------------------------------

set used_layers {}
set keepout_shapes [dict create]

proc note_shape {layers box net} {
    foreach layer $layers {
        if {$layer ni $::used_layers} {
            lappend ::used_layers $layer
        }
    }
    if {[$box xMin] >= $::keep_x1 || [$box xMax] <= $::keep_x0 ||
        [$box yMin] >= $::keep_y1 || [$box yMax] <= $::keep_y0} {
        return
    }
    foreach layer $layers {
        if {[$layer getName] in $::keepout_layers} {
            error "abstract: $net has a shape on [$layer getName] in the keep-out"
        }
        dict lappend ::keepout_shapes $layer [list $net {*}[clipped $box $::keep_x0 $::keep_y0 $::keep_x1 $::keep_y1]]
    }
}

foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            note_shape [shape_layers $shape] $shape [$net getName]
        }
    }
}

set shape  [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net getWire] eq "NULL"} {
        continue
    }
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        note_shape [shape_layers $shape] $shape [$net getName]
    }
}

foreach inst [$block getInsts] {
    set inst_box [$inst getBBox]
    if {[$inst_box xMin] < $keep_x1 && [$inst_box xMax] > $keep_x0 &&
        [$inst_box yMin] < $keep_y1 && [$inst_box yMax] > $keep_y0} {
        error "abstract: instance [$inst getName] lies in the keep-out"
    }
}
set masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$master ni $masters} {
        lappend masters $master
    }
}
foreach master $masters {
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
    }
    foreach box $boxes {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && $layer ni $used_layers} {
            lappend used_layers $layer
        }
    }
}

# Pin shapes by layer. A shape over the keep-out that lies inside a pin of
# its own net is given by the pin.
set pin_boxes [dict create]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ni $used_layers} {
                lappend used_layers $layer
            }
            if {[$layer getName] in $keepout_layers &&
                [$box xMin] < $keep_x1 && [$box xMax] > $keep_x0 &&
                [$box yMin] < $keep_y1 && [$box yMax] > $keep_y0} {
                error "abstract: pin [$bterm getName] lies in the keep-out on [$layer getName]"
            }
            dict lappend pin_boxes $layer \
                [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

proc inside_pin {layer shape} {
    if {![dict exists $::pin_boxes $layer]} {
        return 0
    }
    lassign $shape net x0 y0 x1 y1
    foreach pin [dict get $::pin_boxes $layer] {
        lassign $pin name px0 py0 px1 py1
        if {$name eq $net && $px0 <= $x0 && $py0 <= $y0 && $x1 <= $px1 && $y1 <= $py1} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------

# The footprint goes on the OVERLAP layer, which placers read as the
# block's rectilinear outline. Each layer in use is closed over the
# footprint, and over the keep-out it holds only the block's own shapes.
set layers_in_use {}
foreach layer [$tech getLayers] {
    if {$layer in $used_layers && [$layer getType] in {ROUTING CUT}} {
        lappend layers_in_use $layer
    }
}

set overlap_layer {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "OVERLAP"} {
        set overlap_layer [$layer getName]
        break
    }
}
if {$overlap_layer eq ""} {
    error "abstract: the technology has no OVERLAP layer"
}

set polygons [odb::getPolygons $footprint]
if {[llength $polygons] != 1} {
    error "abstract: the footprint is [llength $polygons] polygons, one expected"
}
set points {}
foreach point [odb::getPoints [lindex $polygons 0]] {
    lappend points [microns [$point getX]] [microns [$point getY]]
}

set obs "  OBS\n    LAYER $overlap_layer ;\n      POLYGON $points ;\n"
set keepout_counts {}
foreach layer $layers_in_use {
    set closed {}
    if {[$layer getType] eq "ROUTING"} {
        set closed $footprint
    }
    set kept 0
    if {[dict exists $keepout_shapes $layer]} {
        foreach item [dict get $keepout_shapes $layer] {
            if {[inside_pin $layer $item]} {
                continue
            }
            lassign $item net x0 y0 x1 y1
            set piece [odb::newSetFromRect $x0 $y0 $x1 $y1]
            set closed [expr {$closed eq "" ? $piece : [odb::orSet $closed $piece]}]
            incr kept
        }
    }
    if {$closed eq ""} {
        continue
    }
    append obs "    LAYER [$layer getName] ;\n"
    foreach rect [odb::getRectangles $closed] {
        append obs "      RECT [microns [$rect xMin]] [microns [$rect yMin]]\
            [microns [$rect xMax]] [microns [$rect yMax]] ;\n"
    }
    lappend keepout_counts "[$layer getName] $kept"
}
append obs "  END\n"
puts "abstract: layers in use [lmap layer $layers_in_use {$layer getName}]"
puts "abstract: shapes kept over the keep-out: [join $keepout_counts {, }]"

# ----------------------------------------------------------------------------
# Writing
# ----------------------------------------------------------------------------

set tool_file $abstract_file.pins
write_abstract_lef -bloat_occupied_layers $tool_file
set file [open $tool_file]
set text [read $file]
close $file
file delete $tool_file

set end_macro "END $design_name\n"
set end_at [string first $end_macro $text]
set obs_at [string last "\n  OBS\n" $text $end_at]
if {$end_at < 0 || $obs_at < 0} {
    error "abstract: no obstruction section in the written abstract"
}
set text "[string range $text 0 $obs_at]$obs[string range $text $end_at end]"

set file [open $abstract_file w]
puts -nonewline $file $text
close $file
puts "abstract: written $abstract_file"
