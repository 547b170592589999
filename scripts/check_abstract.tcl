# ============================================================================
# check_abstract.tcl  Abstract footprint and obstructions against the layout
# ============================================================================
#
# Run as a script of the layout tool, with CHECK_ABSTRACT_LEF naming the
# abstract and CHECK_ABSTRACT_DB the final layout of the same revision.

source [file join [file dirname [info script]] .. flow settings.tcl]

set failures {}
set faults_shown [dict create]

proc fail {text} {
    lappend ::failures $text
    puts "FAIL  $text"
}

# Faults of one kind beyond the first few are counted, not listed
proc fail_some {kind text} {
    dict incr ::faults_shown $kind
    if {[dict get $::faults_shown $kind] <= 5} {
        fail $text
    } else {
        lappend ::failures $text
    }
}

proc microns {value} {
    format %.3f [expr {$value / double($::dbu)}]
}

proc rect_text {rect} {
    format "(%s %s) (%s %s)" [microns [$rect xMin]] [microns [$rect yMin]] \
        [microns [$rect xMax]] [microns [$rect yMax]]
}

proc set_area {shapes} {
    set area 0.0
    foreach rect [odb::getRectangles $shapes] {
        set area [expr {$area + double([$rect dx]) * [$rect dy]}]
    }
    expr {$area / ($::dbu * $::dbu)}
}

proc union {sets} {
    set result [odb::newSetFromRect 0 0 0 0]
    foreach piece $sets {
        set result [odb::orSet $result $piece]
    }
    return $result
}

# Union of the abstract's shapes on one layer, worked out once
proc layer_cover {name} {
    if {![dict exists $::layer_covers $name]} {
        set pieces {}
        if {[dict exists $::layer_shapes $name]} {
            set pieces [dict get $::layer_shapes $name]
        }
        dict set ::layer_covers $name [union $pieces]
    }
    dict get $::layer_covers $name
}

proc overlaps_keepout {x0 y0 x1 y1} {
    expr {$x0 < $::keep_x1 && $::keep_x0 < $x1 && $y0 < $::keep_y1 && $::keep_y0 < $y1}
}

# ----------------------------------------------------------------------------
# LEF reading
# ----------------------------------------------------------------------------

proc lef_dbu {text line_number} {
    if {![string is double -strict $text]} {
        error "line $line_number: $text is not a number"
    }
    expr {round($text * $::dbu)}
}

# Rectangles of a rectilinear polygon, one per band between its corners
proc polygon_rects {points line_number} {
    set count [llength $points]
    if {$count < 4} {
        error "line $line_number: a polygon needs four corners"
    }
    set edges {}
    set ys {}
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $points $i] x0 y0
        lassign [lindex $points [expr {($i + 1) % $count}]] x1 y1
        if {$x0 != $x1 && $y0 != $y1} {
            error "line $line_number: the polygon is not rectilinear"
        }
        if {$x0 == $x1 && $y0 != $y1} {
            lappend edges [list $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]
        }
        lappend ys $y0
    }
    set ys [lsort -integer -unique $ys]
    set rects {}
    for {set i 0} {$i < [llength $ys] - 1} {incr i} {
        set band_y0 [lindex $ys $i]
        set band_y1 [lindex $ys [expr {$i + 1}]]
        set xs {}
        foreach edge $edges {
            lassign $edge x edge_y0 edge_y1
            if {$edge_y0 <= $band_y0 && $band_y1 <= $edge_y1} {
                lappend xs $x
            }
        }
        if {[llength $xs] % 2} {
            error "line $line_number: the polygon crosses itself"
        }
        set xs [lsort -integer $xs]
        foreach {x0 x1} $xs {
            lappend rects [list $x0 $band_y0 $x1 $band_y1]
        }
    }
    return $rects
}

# The macro's size, pins and obstructions. Every line must be one that an
# abstract holds, or the reading stops.
proc read_abstract {file_name} {
    set file [open $file_name]
    set lines [split [read $file] "\n"]
    close $file

    set macro  {}
    set size   {}
    set pins   [dict create]
    set obs    {}
    set obs_seen 0
    set state  top
    set pin    {}
    set layer  {}
    set number 0
    foreach line $lines {
        incr number
        set text [string trim $line]
        if {$text eq "" || [string index $text 0] eq "#"} {
            continue
        }
        set words [regexp -all -inline {\S+} $text]
        set key   [lindex $words 0]
        set ended [expr {[lindex $words end] eq ";"}]
        switch -- $state {
            top {
                if {$key in {VERSION BUSBITCHARS DIVIDERCHAR} && $ended} {
                    continue
                } elseif {$text eq "UNITS"} {
                    set state units
                } elseif {$key eq "MACRO" && [llength $words] == 2} {
                    if {$macro ne ""} {
                        error "line $number: a second macro"
                    }
                    set macro [lindex $words 1]
                    set state macro
                } elseif {$text eq "END LIBRARY"} {
                    set state done
                } else {
                    error "line $number: cannot parse: $text"
                }
            }
            units {
                if {[regexp {^DATABASE MICRONS (\d+) ;$} $text -> units]} {
                    if {$units != $::dbu} {
                        error "line $number: $units database units a micron, the layout has $::dbu"
                    }
                } elseif {$text eq "END UNITS"} {
                    set state top
                } else {
                    error "line $number: cannot parse: $text"
                }
            }
            macro {
                if {$key in {CLASS FOREIGN ORIGIN SYMMETRY SITE PROPERTY} && $ended} {
                    continue
                } elseif {[regexp {^SIZE (\S+) BY (\S+) ;$} $text -> width height]} {
                    set size [list [lef_dbu $width $number] [lef_dbu $height $number]]
                } elseif {$key eq "PIN" && [llength $words] == 2} {
                    set pin [lindex $words 1]
                    if {[dict exists $pins $pin]} {
                        error "line $number: pin $pin given twice"
                    }
                    dict set pins $pin [dict create use SIGNAL antenna 0 shapes {}]
                    set state pin
                } elseif {$text eq "OBS"} {
                    set obs_seen 1
                    set layer {}
                    set state obs
                } elseif {$text eq "END $macro"} {
                    set state top
                } else {
                    error "line $number: cannot parse: $text"
                }
            }
            pin {
                if {$key in {DIRECTION SHAPE} && $ended} {
                    continue
                } elseif {$key eq "USE" && $ended} {
                    dict set pins $pin use [lindex $words 1]
                } elseif {[string match ANTENNA* $key] && $ended} {
                    dict set pins $pin antenna 1
                } elseif {$text eq "PORT"} {
                    set layer {}
                    set state port
                } elseif {$text eq "END $pin"} {
                    set state macro
                } else {
                    error "line $number: cannot parse: $text"
                }
            }
            port -
            obs {
                if {[regexp {^LAYER (\S+)( (SPACING|DESIGNRULEWIDTH) \S+)? ;$} $text -> layer]} {
                    if {[$::tech findLayer $layer] eq "NULL"} {
                        error "line $number: the technology has no layer $layer"
                    }
                } elseif {$key in {RECT POLYGON} && $ended} {
                    if {$layer eq ""} {
                        error "line $number: a shape before any LAYER"
                    }
                    set values [lrange $words 1 end-1]
                    if {[lindex $values 0] eq "MASK"} {
                        set values [lrange $values 2 end]
                    }
                    set coordinates {}
                    foreach value $values {
                        lappend coordinates [lef_dbu $value $number]
                    }
                    if {$key eq "RECT"} {
                        if {[llength $coordinates] != 4} {
                            error "line $number: a rectangle needs four numbers"
                        }
                        lassign $coordinates x0 y0 x1 y1
                        set rects [list [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
                            [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]]
                    } else {
                        if {[llength $coordinates] % 2} {
                            error "line $number: a polygon needs pairs of numbers"
                        }
                        set points {}
                        foreach {x y} $coordinates {
                            lappend points [list $x $y]
                        }
                        set rects [polygon_rects $points $number]
                    }
                    foreach rect $rects {
                        set shape [list $layer {*}$rect $number]
                        if {$state eq "obs"} {
                            lappend obs $shape
                        } else {
                            dict with pins $pin {
                                lappend shapes $shape
                            }
                        }
                    }
                } elseif {$text eq "END"} {
                    set state [expr {$state eq "obs" ? "macro" : "pin"}]
                } else {
                    error "line $number: cannot parse: $text"
                }
            }
            done {
                error "line $number: text after END LIBRARY: $text"
            }
        }
    }
    if {$state ne "done"} {
        error "the file ends before END LIBRARY"
    }
    if {$macro eq ""} {
        error "the file holds no macro"
    }
    if {$size eq ""} {
        error "macro $macro has no SIZE"
    }
    if {!$obs_seen} {
        error "macro $macro has no OBS section"
    }
    dict create macro $macro size $size pins $pins obs $obs
}

if {[catch {

    foreach name {CHECK_ABSTRACT_LEF CHECK_ABSTRACT_DB} {
        if {![info exists ::env($name)]} {
            error "$name must be set"
        }
        if {![file readable $::env($name)]} {
            error "cannot read $::env($name)"
        }
    }

    read_db $::env(CHECK_ABSTRACT_DB)
    set tech  [ord::get_db_tech]
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set core  [$block getCoreArea]
    if {![llength [$block getRows]]} {
        error "the layout has no rows"
    }

    # ------------------------------------------------------------------------
    # Keep-out from the floorplan settings
    # ------------------------------------------------------------------------

    # The corner from the shares of the core, as the floorplan places it,
    # out to the die edges
    set grid_x  [expr {round([[lindex [$block getRows] 0] getSpacing])}]
    set row_y   [[[lindex [$block getRows] 0] getSite] getHeight]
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

    set outline   [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    set keepout   [odb::newSetFromRect $keep_x0 $keep_y0 $keep_x1 $keep_y1]
    set remainder [odb::subtractSet $outline $keepout]

    set low_layers {}
    foreach name $keepout_layers {
        if {[$tech findLayer $name] eq "NULL"} {
            error "the technology has no layer $name"
        }
        lappend low_layers $name
    }

    # ------------------------------------------------------------------------
    # Layers in use and shapes over the keep-out
    # ------------------------------------------------------------------------

    # Routing and cut layers of each shape, by name
    proc shape_layer_names {shape} {
        if {![$shape isVia]} {
            return [list [[$shape getTechLayer] getName]]
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
            set via [expr {[catch {$shape getBlockVia} block_via] ? [$shape getVia] : $block_via}]
        }
        set names {}
        foreach via_box [$via getBoxes] {
            lappend names [[$via_box getTechLayer] getName]
        }
        lsort -unique $names
    }

    set used_outside [dict create]
    set used_anywhere [dict create]
    set keepout_shapes {}
    proc note_shape {names x0 y0 x1 y1 owner} {
        foreach name $names {
            dict set ::used_anywhere $name 1
        }
        if {!($::keep_x0 <= $x0 && $x1 <= $::keep_x1 && $::keep_y0 <= $y0 && $y1 <= $::keep_y1)} {
            foreach name $names {
                dict set ::used_outside $name 1
            }
        }
        if {[overlaps_keepout $x0 $y0 $x1 $y1]} {
            foreach name $names {
                lappend ::keepout_shapes [list $name \
                    [expr {max($x0, $::keep_x0)}] [expr {max($y0, $::keep_y0)}] \
                    [expr {min($x1, $::keep_x1)}] [expr {min($y1, $::keep_y1)}] $owner]
            }
        }
    }

    set layout_shapes 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                incr layout_shapes
                note_shape [shape_layer_names $shape] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] "net [$net getName]"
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
            incr layout_shapes
            note_shape [shape_layer_names $shape] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] "net [$net getName]"
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                incr layout_shapes
                note_shape [list [[$box getTechLayer] getName]] [$box xMin] [$box yMin] \
                    [$box xMax] [$box yMax] "pin [$bterm getName]"
            }
        }
    }

    # Cells and SRAMs by the layers of their masters
    set master_layers [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![dict exists $master_layers $master]} {
            set names {}
            set boxes [$master getObstructions]
            foreach mterm [$master getMTerms] {
                foreach mpin [$mterm getMPins] {
                    lappend boxes {*}[$mpin getGeometry]
                }
            }
            foreach box $boxes {
                if {[$box getTechLayer] ne "NULL"} {
                    lappend names [[$box getTechLayer] getName]
                }
            }
            dict set master_layers $master [lsort -unique $names]
        }
        set box [$inst getBBox]
        note_shape [dict get $master_layers $master] [$box xMin] [$box yMin] \
            [$box xMax] [$box yMax] "cell [$inst getName]"
    }
    puts "layout          $layout_shapes shapes, layers in use outside the keep-out:\
        [join [dict keys $used_outside]]"

    # ------------------------------------------------------------------------
    # Abstract
    # ------------------------------------------------------------------------

    if {[catch {read_abstract $::env(CHECK_ABSTRACT_LEF)} abstract]} {
        error "$::env(CHECK_ABSTRACT_LEF): $abstract"
    }
    set pins [dict get $abstract pins]
    set obs  [dict get $abstract obs]
    puts "abstract        [dict get $abstract macro], [dict size $pins] pins, [llength $obs] obstruction shapes"

    if {[dict get $abstract macro] ne $design_name} {
        fail "the abstract holds macro [dict get $abstract macro], not $design_name"
    }
    lassign [dict get $abstract size] width height
    if {$width != [$die dx] || $height != [$die dy]} {
        fail "SIZE [microns $width] BY [microns $height] differs from the die\
            [microns [$die dx]] x [microns [$die dy]] um"
    }

    # Shapes by layer name, pins and obstructions together
    set layer_shapes [dict create]
    set layer_covers [dict create]
    foreach item $obs {
        lassign $item name x0 y0 x1 y1
        dict lappend layer_shapes $name [odb::newSetFromRect $x0 $y0 $x1 $y1]
    }
    set antenna_pins 0
    dict for {name pin} $pins {
        if {[dict get $pin antenna]} {
            incr antenna_pins
        }
        if {![llength [dict get $pin shapes]]} {
            fail "pin $name has no shape"
        }
        foreach item [dict get $pin shapes] {
            lassign $item layer x0 y0 x1 y1 number
            dict lappend layer_shapes $layer [odb::newSetFromRect $x0 $y0 $x1 $y1]
            if {$layer in $low_layers && [overlaps_keepout $x0 $y0 $x1 $y1]} {
                fail_some pin "pin $name on $layer lies in the keep-out (line $number)"
            }
        }
    }

    # ------------------------------------------------------------------------
    # Pins
    # ------------------------------------------------------------------------

    set missing 0
    foreach bterm [$block getBTerms] {
        if {![dict exists $pins [$bterm getName]]} {
            fail_some missing "port [$bterm getName] has no pin in the abstract"
            incr missing
        }
    }
    if {[dict size $pins] != [llength [$block getBTerms]]} {
        fail "the abstract has [dict size $pins] pins, the layout [llength [$block getBTerms]] ports"
    }
    if {!$antenna_pins} {
        fail "no pin of the abstract carries antenna data"
    }
    puts "pins            [dict size $pins], $antenna_pins with antenna data"

    # ------------------------------------------------------------------------
    # Footprint
    # ------------------------------------------------------------------------

    set overlap_layer {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "OVERLAP"} {
            set overlap_layer [$layer getName]
        }
    }
    if {![dict exists $layer_shapes $overlap_layer]} {
        fail "the abstract gives no footprint on the $overlap_layer layer, so the keep-out counts as occupied"
    } else {
        set footprint [layer_cover $overlap_layer]
        set inside [set_area [odb::andSet $footprint $keepout]]
        set short  [set_area [odb::subtractSet $remainder $footprint]]
        set beyond [set_area [odb::subtractSet $footprint $outline]]
        puts [format "footprint       %.1f um2, %.1f um2 of it in the keep-out" [set_area $footprint] $inside]
        if {$inside > 0} {
            fail [format "the footprint takes %.1f um2 of the keep-out" $inside]
        }
        if {$short > 0} {
            fail [format "the footprint leaves %.1f um2 of the outline outside the keep-out" $short]
        }
        if {$beyond > 0} {
            fail [format "the footprint reaches %.1f um2 beyond the outline" $beyond]
        }
    }

    # ------------------------------------------------------------------------
    # Obstructions
    # ------------------------------------------------------------------------

    foreach item $obs {
        lassign $item name x0 y0 x1 y1 number
        if {$name in $low_layers && [overlaps_keepout $x0 $y0 $x1 $y1]} {
            fail_some obs "obstruction on $name in the keep-out (line $number)"
        }
        if {$name ne $overlap_layer && ![dict exists $used_anywhere $name]} {
            fail_some unused "obstruction on $name, which the block does not use (line $number)"
        }
    }

    # Every routing layer that the block uses outside the keep-out is
    # closed there by obstructions or pins. A cut layer needs none, since a
    # via of the top would need metal on a closed layer.
    set closed_layers {}
    foreach layer [$tech getLayers] {
        set name [$layer getName]
        if {[$layer getType] ne "ROUTING" || ![dict exists $used_outside $name]} {
            continue
        }
        set cover [layer_cover $name]
        set gaps [odb::getRectangles [odb::subtractSet $remainder $cover]]
        if {[llength $gaps]} {
            fail [format "%s is open over %.1f um2 of the outline outside the keep-out, first at %s" \
                $name [set_area [odb::subtractSet $remainder $cover]] [rect_text [lindex $gaps 0]]]
        } else {
            lappend closed_layers $name
        }
        set open_share [expr {100.0 * (1.0 - [set_area [odb::andSet $cover $keepout]] / [set_area $keepout])}]
        puts [format "layer %-10s closed outside the keep-out: %-3s open in the keep-out: %5.1f%%" \
            $name [expr {[llength $gaps] ? "no" : "yes"}] $open_share]
    }

    # Every shape of the block over the keep-out is given in the abstract
    set covered 0
    foreach item $keepout_shapes {
        lassign $item name x0 y0 x1 y1 owner
        if {$x0 >= $x1 || $y0 >= $y1} {
            continue
        }
        set piece [odb::newSetFromRect $x0 $y0 $x1 $y1]
        if {[llength [odb::getRectangles [odb::subtractSet $piece [layer_cover $name]]]]} {
            fail_some uncovered "the $name shape of $owner over the keep-out at\
                ([microns $x0] [microns $y0]) ([microns $x1] [microns $y1]) is not in the abstract"
        } else {
            incr covered
        }
    }
    puts "keep-out shapes [llength $keepout_shapes] of the layout over the keep-out, $covered given in the abstract"

} message]} {
    fail "the check could not run: $message"
}

dict for {kind count} $faults_shown {
    if {$count > 5} {
        puts "FAIL  [expr {$count - 5}] more faults of the same kind"
    }
}
if {[llength $failures]} {
    set count [llength $failures]
    puts "CHECK ABSTRACT FAIL ($count fault[expr {$count == 1 ? "" : "s"}])"
    exit 1
}
puts "CHECK ABSTRACT PASS"
exit 0
