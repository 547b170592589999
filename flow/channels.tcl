# ============================================================================
# channels.tcl  Macro rows, their channels and buffers placed in them
# ============================================================================

# Vertical extents of the macro rows, lowest first
proc macro_rows {} {
    set rows {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            dict set rows [$box yMin] [$box yMax]
        }
    }
    set extents {}
    foreach bottom [lsort -integer [dict keys $rows]] {
        lappend extents [list $bottom [dict get $rows $bottom]]
    }
    return $extents
}

# Channels of each macro row: {bottom top {x_low x_high ...}}, the gaps
# between the row's macros and the core's edges
proc macro_channels {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set channels {}
    foreach row [macro_rows] {
        lassign $row bottom top
        set spans {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] == $bottom} {
                lappend spans [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
            }
        }
        # A sliver between a macro and the core's side is no channel, so
        # only gaps of the planned channel width count
        set least [expr {round($::min_channel_width * [$block getDbUnitsPerMicron])}]
        set gaps {}
        set left [$core xMin]
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span low high
            if {$low - $left >= $least} {
                lappend gaps $left $low
            }
            set left [expr {max($left, $high)}]
        }
        if {[$core xMax] - $left >= $least} {
            lappend gaps $left [$core xMax]
        }
        lappend channels [list $bottom $top $gaps]
    }
    return $channels
}

# repair_design buffers a net on the straight line between its pins, which
# for a net across a macro row lies over the macros, while the router takes
# it through a channel. A net still over the limit after routing gets a
# buffer in the middle of the channel nearest its pins, which drives the
# loads beyond the row and is legalized at the channel's mouth. Returns the
# new buffer, or nothing where the net crosses no row.
proc buffer_in_channel {net_name cell {prefix eco_channel}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set driver ""
    set loads {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $net_name]] {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        if {!$found} {
            continue
        }
        if {[get_property $pin direction] eq "output"} {
            set driver [list $x $y]
        } else {
            lappend loads [list $pin $x $y]
        }
    }
    if {$driver eq "" || ![llength $loads]} {
        return
    }
    lassign $driver driver_x driver_y
    foreach channel $::row_channels {
        lassign $channel bottom top gaps
        set far {}
        set xs [list $driver_x]
        foreach load $loads {
            lassign $load pin x y
            if {($driver_y > $top && $y < $bottom) || ($driver_y < $bottom && $y > $top)} {
                lappend far $pin
                lappend xs $x
            }
        }
        if {![llength $far]} {
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
        set best ""
        foreach {low high} $gaps {
            set middle [expr {($low + $high) / 2.0}]
            if {$best eq "" || abs($middle - $mean) < abs($best - $mean)} {
                set best $middle
            }
        }
        set location [list [expr {$best / $dbu}] [expr {($bottom + $top) / 2.0 / $dbu}]]

        # A frozen flop refuses a new driver on its pin, so its mark is
        # lifted for the insertion alone; the flop itself stays as it is
        set lifted {}
        foreach pin $far {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {[$inst isDoNotTouch]} {
                $inst setDoNotTouch 0
                lappend lifted $inst
            }
        }
        set buffer [insert_buffer -buffer_cell $cell -load_pins $far -location $location \
            -buffer_name $prefix -net_name $prefix]
        foreach inst $lifted {
            $inst setDoNotTouch 1
        }
        return $buffer
    }
}
