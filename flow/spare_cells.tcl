# ============================================================================
# spare_cells.tcl  Spare gate groups, placed and locked
# ============================================================================

# Sourced by place.tcl ahead of global placement. Each group is one run of
# cells in one row, with its inputs on a tie cell of its own and its outputs
# open, so that a later change can be made on the metal layers alone. The
# tie net of group N is spare_N_low, since a net may not take the name of
# the tie cell spare_N_tie in the netlist.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Row stretches and the rectangles they make
# ----------------------------------------------------------------------------

# Rows of equal extent that follow each other make one rectangle, in um
set stretches {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend stretches [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
}
set rectangles {}
foreach stretch [lsort -integer -index 2 $stretches] {
    lassign $stretch x0 x1 y0 y1
    set merged 0
    for {set index 0} {$index < [llength $rectangles]} {incr index} {
        lassign [lindex $rectangles $index] rx0 rx1 ry0 ry1
        if {$rx0 == $x0 && $rx1 == $x1 && $ry1 == $y0} {
            lset rectangles $index [list $rx0 $rx1 $ry0 $y1]
            set merged 1
            break
        }
    }
    if {!$merged} {
        lappend rectangles $stretch
    }
}

proc um {value} { expr {$value / double($::dbu)} }

# Manhattan distance from a point to the nearest group, in um
set group_points {}
proc reach_of {x y} {
    set best 1e9
    foreach point $::group_points {
        lassign $point gx gy
        set distance [expr {abs($x - $gx) + abs($y - $gy)}]
        if {$distance < $best} {
            set best $distance
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Group places
# ----------------------------------------------------------------------------

# The largest rectangles first. One that the groups already placed reach
# at every sample point gets none; others get levels and columns spaced
# so that each of their points lies within the reach of one of their own.
set sample 10.0
foreach rectangle [lsort -real -decreasing -command {apply {{a b} {
    lassign $a ax0 ax1 ay0 ay1
    lassign $b bx0 bx1 by0 by1
    expr {double($ax1 - $ax0) * ($ay1 - $ay0) < double($bx1 - $bx0) * ($by1 - $by0) ? -1 : 1}
}}} $rectangles] {
    lassign $rectangle x0 x1 y0 y1
    set x0 [um $x0]
    set x1 [um $x1]
    set y0 [um $y0]
    set y1 [um $y1]
    set covered 1
    for {set x $x0} {$x <= $x1 && $covered} {set x [expr {$x + $sample}]} {
        foreach y [list $y0 [expr {($y0 + $y1) / 2.0}] $y1] {
            if {[reach_of $x $y] > $spare_reach} {
                set covered 0
                break
            }
        }
    }
    foreach y [list $y0 $y1] {
        if {[reach_of $x1 $y] > $spare_reach} {
            set covered 0
        }
    }
    if {$covered} {
        continue
    }
    set width  [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    set levels [expr {max(1, int(ceil($height / (2.0 * ($spare_reach - $spare_spacing / 2.0)))))}]
    set half_height [expr {$height / (2.0 * $levels)}]
    set spacing [expr {min($spare_spacing, 2.0 * ($spare_reach - $half_height) - 10.0)}]
    set columns [expr {max(1, int(ceil($width / $spacing)))}]
    for {set level 0} {$level < $levels} {incr level} {
        set y [expr {$y0 + ($level + 0.5) * $height / $levels}]
        for {set column 0} {$column < $columns} {incr column} {
            lappend group_points [list [expr {$x0 + ($column + 0.5) * $width / $columns}] $y]
        }
    }
}

# A place in a channel of a macro row, which the placer fills only thinly,
# becomes two places just beyond the channel's ends, which reach the whole
# channel between them
set moved {}
foreach point $group_points {
    lassign $point x y
    set inside ""
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[um [$box xMin]] <= $x && $x <= [um [$box xMax]] && [um [$box yMin]] <= $y && $y <= [um [$box yMax]]} {
            set inside $box
            break
        }
    }
    if {$inside eq ""} {
        lappend moved $point
        continue
    }
    set centre [expr {([um [$inside xMin]] + [um [$inside xMax]]) / 2.0}]
    set beyond [expr {$macro_halo + 2.0}]
    lappend moved [list $centre [expr {[um [$inside yMax]] + $beyond}]]
    if {[um [$inside yMin]] - $beyond > [um [[$block getCoreArea] yMin]]} {
        lappend moved [list $centre [expr {[um [$inside yMin]] - $beyond}]]
    }
}
set group_points $moved

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set tie_master [$db findMaster $spare_tie]
set tie_pin    [lindex [dict get $tie_cells $spare_tie] 0]
set masters {}
set group_width [$tie_master getWidth]
foreach name $spare_group {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "spare cells: no master $name"
    }
    lappend masters $master
    incr group_width [$master getWidth]
}

# The row under each group's centre, with the group centred on it and
# kept inside the row's stretch
proc row_at {x y} {
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
            return $row
        }
    }
    return NULL
}

# The nearest row at that x whose stretch is wide enough for a group and
# its shifts, since slivers of rows remain between macro halos
proc group_row {x y} {
    set height [[[lindex [$::block getRows] 0] getSite] getHeight]
    for {set step 0} {$step < 20} {incr step} {
        foreach sign {1 -1} {
            set row [row_at $x [expr {$y + $sign * $step * $height}]]
            if {$row ne "NULL" && [[$row getBBox] dx] >= 4 * $::group_width} {
                return $row
            }
        }
    }
    return NULL
}

set spare_insts {}
set group 0
foreach point $group_points {
    lassign $point x y
    set row [group_row [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    if {$row eq "NULL"} {
        error [format "spare cells: no row at %.2f %.2f" $x $y]
    }
    set box     [$row getBBox]
    set spacing [$row getSpacing]
    set start   [expr {round($x * $dbu) - $group_width / 2}]
    set start   [expr {max([$box xMin], min($start, [$box xMax] - $group_width))}]
    set start   [expr {[$box xMin] + (($start - [$box xMin]) / $spacing) * $spacing}]

    # Clear of the cells already held in place, such as read registers
    set row_y0 [$box yMin]
    set row_y1 [$box yMax]
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED} || [[$inst getMaster] isBlock]} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell yMin] < $row_y1 && $row_y0 < [$cell yMax]} {
            lappend held [list [$cell xMin] [$cell xMax]]
        }
    }
    set first $start
    set tries 0
    while {1} {
        set clash 0
        foreach span $held {
            if {[lindex $span 0] < $start + $group_width && $start < [lindex $span 1]} {
                set clash 1
                break
            }
        }
        if {!$clash && $start >= [$box xMin] && $start + $group_width <= [$box xMax]} {
            break
        }
        incr tries
        set step [expr {(($tries + 1) / 2) * 10 * $spacing}]
        set start [expr {$tries % 2 ? $first + $step : $first - $step}]
        if {$tries > 200} {
            error [format "spare cells: group %d finds no free sites at %.2f %.2f" $group $x $y]
        }
    }
    if {$start + $group_width > [$box xMax]} {
        error [format "spare cells: group %d does not fit its row at %.2f %.2f" $group $x $y]
    }

    set tie_net [odb::dbNet_create $block spare_${group}_low]
    $tie_net setSigType SIGNAL
    set tie [odb::dbInst_create $block $tie_master spare_${group}_tie]
    odb::dbITerm_connect [$tie findITerm $tie_pin] $tie_net
    set cells [list $tie]
    set index 0
    foreach master $masters {
        set inst [odb::dbInst_create $block $master spare_${group}_${index}_[string map {sg13g2_ ""} [$master getName]]]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                odb::dbITerm_connect [$inst findITerm [$mterm getName]] $tie_net
            }
        }
        lappend cells $inst
        incr index
    }

    set left $start
    foreach inst $cells {
        $inst setOrient [$row getOrient]
        $inst setLocation $left [lindex [$row getOrigin] 1]
        $inst setPlacementStatus LOCKED
        $inst setDoNotTouch 1
        incr left [[$inst getMaster] getWidth]
        lappend spare_insts $inst
    }
    $tie_net setDoNotTouch 1
    incr group
}
global_connect

set spare_area 0.0
foreach inst $spare_insts {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "spare cells: %d groups, %d cells, %.1f um2" $group [llength $spare_insts] $spare_area]
