# ============================================================================
# lanes_off_edit.tcl  Lane-enable change on the signed-off database
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] lanes_off_common.tcl]

read_db $build_dir/final.odb
set out_dir $::env(LANES_OFF_OUT)
file mkdir $out_dir

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set plan  [planned_edits]

set inverter_master [$db findMaster $write_inverter]
set inverter_width  [$inverter_master getWidth]
set supply_nets     [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
set touched         {}
set log             [open $out_dir/edits.rpt w]

# ----------------------------------------------------------------------------
# Cells in place of fill
# ----------------------------------------------------------------------------

# Fill masters from the widest, to close the row behind a new cell
set fill_masters {}
foreach name $filler_cells {
    lappend fill_masters [$db findMaster $name]
}
set fill_masters [lsort -decreasing -command {apply {{a b} {expr {[$a getWidth] - [$b getWidth]}}}} $fill_masters]

proc connect_supplies {inst} {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {[dict exists $::supply_nets $type]} {
            $iterm connect [dict get $::supply_nets $type]
        }
    }
}

# Wire shapes on the pin layers near the new cells. Other nets' wires may
# run over fill on Metal2, and a new cell under them would have no pin
# access once they are held, so such fill is passed over.
set access_layers {Metal1 Metal2}
set access_reach  [expr {100 * $dbu}]
set targets {}
dict for {bit edits} $plan {
    foreach reader [dict get $edits readers] {
        lappend targets [lindex $reader 3]
    }
    lappend targets [lindex [dict get $edits writer] 3]
}

proc near_target {shape} {
    foreach target $::targets {
        lassign $target x y
        if {[$shape xMax] > $x - $::access_reach && [$shape xMin] < $x + $::access_reach
            && [$shape yMax] > $y - $::access_reach && [$shape yMin] < $y + $::access_reach} {
            return 1
        }
    }
    return 0
}

set access_shapes {}
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
        continue
    }
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layer [[$via getBottomLayer] getName]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        if {$layer in $access_layers && [near_target $shape]} {
            lappend access_shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
}
puts $log "wire shapes on [join $access_layers /] near the new cells: [llength $access_shapes]"

# The fill's box, less its supply rails, is free of other wires
proc fill_is_clear {fill} {
    set box [$fill getBBox]
    set rail [expr {round(0.5 * $::dbu)}]
    foreach item $::access_shapes {
        lassign $item x0 y0 x1 y1
        if {$x1 > [$box xMin] && $x0 < [$box xMax] && $y1 > [$box yMin] + $rail && $y0 < [$box yMax] - $rail} {
            return 0
        }
    }
    return 1
}

# The new cell takes the fill cell's place and orientation, and fill of the
# same row closes the rest of its width
proc place_in_fill {name point} {
    set passed {}
    while {1} {
        set fill [nearest_fill $point $::inverter_width $passed]
        if {[fill_is_clear $fill]} {
            break
        }
        lappend passed [$fill getName]
    }
    if {[llength $passed]} {
        puts $::log "fill passed over for $name, wires above: [join $passed {, }]"
    }
    lassign [$fill getLocation] x y
    set orient [$fill getOrient]
    set width [[$fill getMaster] getWidth]
    puts $::log "fill [$fill getName] [[$fill getMaster] getName] at $x $y $orient replaced"
    odb::dbInst_destroy $fill

    set inst [odb::dbInst_create $::block $::inverter_master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    connect_supplies $inst

    set left [expr {$width - $::inverter_width}]
    set at [expr {$x + $::inverter_width}]
    set index 0
    foreach master $::fill_masters {
        while {[$master getWidth] <= $left} {
            set piece [odb::dbInst_create $::block $master ${name}_fill$index]
            $piece setOrient $orient
            $piece setLocation $at $y
            $piece setPlacementStatus PLACED
            connect_supplies $piece
            puts $::log "fill ${name}_fill$index [$master getName] at $at $y $orient added"
            set at [expr {$at + [$master getWidth]}]
            set left [expr {$left - [$master getWidth]}]
            incr index
        }
    }
    if {$left} {
        error "lanes_off: $left dbu of [$fill getName] left open"
    }
    return $inst
}

proc move_pin {iterm net} {
    set from [$iterm getNet]
    lappend ::touched [$from getName] [$net getName]
    $iterm disconnect
    $iterm connect $net
    puts $::log "move [pin_name $iterm] [$from getName] -> [$net getName]"
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

dict for {bit edits} $plan {
    foreach move [dict get $edits moves] {
        lassign $move iterm from to distance
        move_pin $iterm [$block findNet $to]
    }

    # Far readers on an inverter of their own, fed from their present net
    foreach reader [dict get $edits readers] {
        lassign $reader name from pins point
        set inst [place_in_fill $name $point]
        set net [odb::dbNet_create $block ${name}_out]
        [$inst findITerm A] connect [$block findNet $from]
        [$inst findITerm Y] connect $net
        lappend touched $from
        puts $log "add $name on $from"
        foreach iterm $pins {
            move_pin $iterm $net
        }
    }

    # Write data inverted ahead of the write-select gate
    lassign [dict get $edits writer] name iterm data point
    set inst [place_in_fill $name $point]
    set net [odb::dbNet_create $block ${name}_out]
    [$inst findITerm A] connect [$block findNet $data]
    [$inst findITerm Y] connect $net
    lappend touched $data
    puts $log "add $name on $data"
    move_pin $iterm $net
}

# ----------------------------------------------------------------------------
# Touched nets lose their wiring, to be routed with the others held
# ----------------------------------------------------------------------------

set touched [lsort -unique $touched]
foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set file [open $out_dir/touched.txt w]
puts $file [join $touched \n]
close $file
puts $log "touched nets [llength $touched]"
close $log

check_placement -verbose
write_db $out_dir/edit.odb
write_def $out_dir/edit.def
