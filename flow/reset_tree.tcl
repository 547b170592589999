# ============================================================================
# reset_tree.tcl  Reset distribution trees from the synchronizers
# ============================================================================

# Each reset net that reaches more than reset_tree_min_sinks pins is taken
# down to its root, the output of the synchronizer's test bypass, and
# driven again through a tree of buffers. Every level splits its loads by
# region into groups of at most reset_tree_fanout, each driven by one buffer
# at the group's centre, so that every pin is the same number of levels from
# the root. The tree's buffers and the nets of its lower levels are marked
# do-not-touch, because electrical and timing repair otherwise resize and
# rebuffer them into chains of weak buffers again. The groups of these
# levels each lie in one band between the macro rows, so that their wires
# never go round a row. The nets of the upper levels span up to half the
# core. Where reset_tree_branch is set, each of their loads farther than that
# gets its own repeaters, and repair may add to them. Where
# reset_tree_channels is set, the repeaters follow a path round the macros
# rather than the straight line.

source [file join [file dirname [info script]] channels.tcl]

set block      [ord::get_db_block]
set reset_macro_rows [macro_rows]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core       [$block getCoreArea]

# Macro boxes, which branch paths go round where reset_tree_channels is set
set macro_halo_dbu [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
set reset_macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend reset_macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# ----------------------------------------------------------------------------
# Roots and sinks
# ----------------------------------------------------------------------------

proc is_repeater {inst} {
    string match $::buffer_pattern [[$inst getMaster] getName]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The net above the buffers that drive a pin
proc reset_root {iterm} {
    set net [$iterm getNet]
    while {1} {
        set driver [driver_iterm $net]
        if {$driver eq "" || ![is_repeater [$driver getInst]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# Pins below a root through buffers, and the buffers passed
proc reset_loads {root} {
    set sinks {}
    set repeaters {}
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                lappend repeaters $inst
                lappend queue [[output_iterm $inst] getNet]
            } else {
                lappend sinks $iterm
            }
        }
    }
    list $sinks $repeaters
}

# Roots of the asynchronous reset pins of every register
set roots {}
foreach inst [$block getInsts] {
    set iterm [$inst findITerm $reset_pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
    }
    set root [reset_root $iterm]
    dict incr roots $root
}

# ----------------------------------------------------------------------------
# Tree building
# ----------------------------------------------------------------------------

# Splits items {x y payload} into groups of at most fanout, cutting the
# longer side of their box at the share that leaves whole groups on each side
proc split_groups {items fanout} {
    set count [llength $items]
    set groups [expr {($count + $fanout - 1) / $fanout}]
    if {$groups <= 1} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    set left_groups [expr {$groups / 2}]
    set left_count [expr {round(double($count) * $left_groups / $groups)}]
    concat [split_groups [lrange $sorted 0 [expr {$left_count - 1}]] $fanout] \
           [split_groups [lrange $sorted $left_count end] $fanout]
}

# Bands of the core between the macro rows, counted from the bottom: the
# number of rows whose top lies below a point
proc band_of {y} {
    set band 0
    foreach row $::reset_macro_rows {
        if {$y > [lindex $row 1]} {
            incr band
        }
    }
    return $band
}

# Groups of items that each lie in one band, so that no net of the lower
# levels has to go round a macro row
proc split_by_band {items fanout} {
    set bands {}
    foreach item $items {
        dict lappend bands [band_of [lindex $item 1]] $item
    }
    set groups {}
    foreach band [lsort -integer [dict keys $bands]] {
        set groups [concat $groups [split_groups [dict get $bands $band] $fanout]]
    }
    return $groups
}

proc centre {items} {
    set x 0.0
    set y 0.0
    foreach item $items {
        set x [expr {$x + [lindex $item 0]}]
        set y [expr {$y + [lindex $item 1]}]
    }
    set count [llength $items]
    list [expr {round($x / $count)}] [expr {round($y / $count)}]
}

# A buffer at a point inside the core, on the site grid, driving a new net
proc new_buffer {master name x y} {
    set x [expr {max([$::core xMin], min($x, [$::core xMax] - [$master getWidth]))}]
    set y [expr {max([$::core yMin], min($y, [$::core yMax] - $::row_height))}]
    set x [expr {[$::core xMin] + (($x - [$::core xMin]) / $::site_width) * $::site_width}]
    set y [expr {[$::core yMin] + (($y - [$::core yMin]) / $::row_height) * $::row_height}]
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $::block ${name}_net]
    [output_iterm $inst] connect $net
    list $inst $net
}

# Pin location, or the instance's centre where the pin has no shape
proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y
}

# Macro boxes that a horizontal or vertical leg passes through
proc leg_blocked {x0 y0 x1 y1} {
    set low_x [expr {min($x0, $x1)}]
    set high_x [expr {max($x0, $x1)}]
    set low_y [expr {min($y0, $y1)}]
    set high_y [expr {max($y0, $y1)}]
    foreach box $::reset_macro_boxes {
        lassign $box box_x0 box_y0 box_x1 box_y1
        if {$low_x < $box_x1 && $box_x0 < $high_x && $low_y < $box_y1 && $box_y0 < $high_y} {
            return 1
        }
    }
    return 0
}

# Corners of the shortest path from a driver to a load that runs
# horizontally, then vertically at one x, then horizontally again, and
# passes no macro: the straight line where reset_tree_channels is off, or
# where no such path is found
proc branch_path {x0 y0 x1 y1} {
    set straight [list $x0 $y0 $x1 $y1]
    if {!$::reset_tree_channels} {
        return $straight
    }
    set candidates [list $x0 $x1]
    foreach box $::reset_macro_boxes {
        lappend candidates [expr {[lindex $box 0] - $::macro_halo_dbu}] [expr {[lindex $box 2] + $::macro_halo_dbu}]
    }
    set best ""
    foreach x $candidates {
        if {[leg_blocked $x0 $y0 $x $y0] || [leg_blocked $x $y0 $x $y1] || [leg_blocked $x $y1 $x1 $y1]} {
            continue
        }
        set length [expr {abs($x - $x0) + abs($x1 - $x)}]
        if {$best eq "" || $length < [lindex $best 1]} {
            set best [list $x $length]
        }
    }
    if {$best eq ""} {
        return $straight
    }
    set x [lindex $best 0]
    list $x0 $y0 $x $y0 $x $y1 $x1 $y1
}

# Point at a share of a path's length
proc path_point {path share} {
    set total 0.0
    set legs {}
    for {set index 0} {$index + 3 < [llength $path]} {incr index 2} {
        lassign [lrange $path $index [expr {$index + 3}]] xa ya xb yb
        set length [expr {abs($xb - $xa) + abs($yb - $ya)}]
        lappend legs [list $xa $ya $xb $yb $length]
        set total [expr {$total + $length}]
    }
    set wanted [expr {$share * $total}]
    foreach leg $legs {
        lassign $leg xa ya xb yb length
        if {$wanted <= $length || $leg eq [lindex $legs end]} {
            set part [expr {$length > 0 ? min(1.0, $wanted / $length) : 0.0}]
            return [list [expr {round($xa + $part * ($xb - $xa))}] [expr {round($ya + $part * ($yb - $ya))}]]
        }
        set wanted [expr {$wanted - $length}]
    }
}

# Every load of a net farther from its driver than the branch length gets
# its own chain of repeaters, evenly spaced along its path
proc branch_repeaters {net master prefix} {
    set limit [expr {round($::reset_tree_branch * [$::block getDbUnitsPerMicron])}]
    set driver [driver_iterm $net]
    lassign [pin_point $driver] driver_x driver_y
    set insts {}
    set nets {}
    set index 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [pin_point $iterm] x y
        set path [branch_path $driver_x $driver_y $x $y]
        set length 0
        for {set corner 0} {$corner + 3 < [llength $path]} {incr corner 2} {
            lassign [lrange $path $corner [expr {$corner + 3}]] xa ya xb yb
            incr length [expr {abs($xb - $xa) + abs($yb - $ya)}]
        }
        set count [expr {($length + $limit - 1) / $limit - 1}]
        if {$count < 1} {
            continue
        }
        $iterm disconnect
        set from $net
        for {set step 1} {$step <= $count} {incr step} {
            set share [expr {double($step) / ($count + 1)}]
            if {[llength $path] == 4} {
                set point_x [expr {round($driver_x + $share * ($x - $driver_x))}]
                set point_y [expr {round($driver_y + $share * ($y - $driver_y))}]
            } else {
                lassign [path_point $path $share] point_x point_y
            }
            lassign [new_buffer $master ${prefix}_$index $point_x $point_y] inst to
            [$inst findITerm A] connect $from
            lappend insts $inst
            lappend nets $to
            set from $to
            incr index
        }
        $iterm connect $from
    }
    list $insts $nets
}

# A tie cell's net reaches the reset pins of registers without a reset and
# the macros' tied inputs, and is no reset
proc tied_net {net} {
    set driver [driver_iterm $net]
    expr {$driver ne "" && [dict exists $::tie_cells [[[$driver getInst] getMaster] getName]]}
}

set built 0
dict for {root pins} $roots {
    if {$pins < $reset_tree_min_sinks || [tied_net $root]} {
        continue
    }
    lassign [reset_loads $root] sinks repeaters
    set root_name [$root getName]

    # Old buffers out, every pin on the root
    foreach iterm $sinks {
        $iterm disconnect
    }
    foreach inst $repeaters {
        set net [[output_iterm $inst] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
    }

    # Levels from the pins up until one group is left
    set items {}
    foreach iterm $sinks {
        lappend items [concat [pin_point $iterm] [list $iterm]]
    }
    set tree_insts {}
    set tree_nets {}
    set upper_nets {}
    set level 0
    while {1} {
        if {$level < $reset_tree_band_levels} {
            set groups [split_by_band $items $reset_tree_fanout]
        } else {
            set groups [split_groups $items $reset_tree_fanout]
        }
        set master [[ord::get_db] findMaster [lindex $reset_tree_buffers [expr {min($level, [llength $reset_tree_buffers] - 1)}]]]
        set next {}
        set index 0
        foreach group $groups {
            lassign [centre $group] x y
            lassign [new_buffer $master "reset_tree_${built}_${level}_$index" $x $y] inst net
            foreach item $group {
                [lindex $item 2] connect $net
            }
            lappend tree_insts $inst
            if {$level < $reset_tree_fixed_levels} {
                lappend tree_nets $net
            }
            if {$level >= $reset_tree_band_levels} {
                lappend upper_nets $net
            }
            lappend next [list $x $y [$inst findITerm A]]
            incr index
        }
        puts "reset tree of $root_name: level $level, [llength $groups] buffers"
        set items $next
        incr level
        if {[llength $items] == 1} {
            break
        }
    }
    [lindex $items 0 2] connect $root

    # Long branches of the upper levels and of the root net get repeaters.
    # Where every level is kept from repair, so are they.
    if {$reset_tree_branch > 0} {
        set repeater_master [[ord::get_db] findMaster $reset_tree_repeater]
        set count 0
        foreach net [concat [list $root] $upper_nets] {
            lassign [branch_repeaters $net $repeater_master "reset_tree_${built}_branch_$count"] insts nets
            if {$reset_tree_fixed_levels >= $level} {
                set tree_insts [concat $tree_insts $insts]
                set tree_nets [concat $tree_nets $nets]
            }
            incr count
        }
        if {$reset_tree_fixed_levels >= $level} {
            lappend tree_nets $root
        }
    }

    # Marked once every pin is connected, since a marked cell takes no new
    # connection
    foreach inst $tree_insts {
        $inst setDoNotTouch 1
    }
    foreach net $tree_nets {
        $net setDoNotTouch 1
    }
    puts "reset tree of $root_name: [llength $sinks] pins, $level levels,\
          [llength $repeaters] buffers removed"
    incr built
}
if {!$built} {
    error "reset tree: no reset net with $reset_tree_min_sinks pins or more"
}
