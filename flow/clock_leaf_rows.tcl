# ============================================================================
# clock_leaf_rows.tcl  Clock leaf nets kept to one side of each macro row
# ============================================================================

# Sourced by cts.tcl once the tree is built. The tree builder clusters sinks
# by distance and does not see the macros, so a leaf net can take sinks on
# both sides of a macro row, and its wire then goes round the row through a
# channel. Each such sink moves to the nearest leaf net of the same root and
# depth whose driver is on its own side, within reach, and which has room
# under the fanout.

set block [ord::get_db_block]

set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# 1 when a macro lies between the two points, across the vertical line at
# either point's x
proc macro_between {x0 y0 x1 y1} {
    set low  [expr {min($y0, $y1)}]
    set high [expr {max($y0, $y1)}]
    foreach box $::macro_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$by0 >= $low && $by1 <= $high &&
            (($x0 >= $bx0 && $x0 <= $bx1) || ($x1 >= $bx0 && $x1 <= $bx1))} {
            return 1
        }
    }
    return 0
}

proc inst_point {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Cells from the clock source down to a leaf driver
proc tree_depth {inst} {
    set depth 0
    while {$depth < 64} {
        set upstream ""
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal]} {
                    set upstream [$other getInst]
                }
            }
            if {$upstream ne ""} {
                break
            }
        }
        if {$upstream eq ""} {
            return $depth
        }
        set inst $upstream
        incr depth
    }
    return $depth
}

# Leaf nets by root, each with its driver's place and its register clock
# pins. Tree buffers, clock gates and SRAMs on a leaf net keep their place
# in the tree.
set leaves {}
foreach net [$block getNets] {
    if {![regexp {^clknet_leaf_\d+_(.*)$} [$net getName] -> root]} {
        continue
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"
                  && ![$master isBlock] && [$master getName] ne $clock_gate_master} {
            lappend sinks $iterm
        }
    }
    if {$driver eq ""} {
        error "clock leaf rows: [$net getName] has no driver"
    }
    dict set leaves $net [list $root [inst_point $driver] [llength $sinks] $sinks [tree_depth $driver]]
}

set moved 0
set kept 0
dict for {net entry} $leaves {
    lassign $entry root driver_point count sinks depth
    foreach iterm $sinks {
        set sink_point [inst_point [$iterm getInst]]
        if {![macro_between {*}$driver_point {*}$sink_point]} {
            continue
        }
        set best ""
        set best_distance 0
        dict for {other other_entry} $leaves {
            lassign $other_entry other_root other_point other_count other_sinks other_depth
            if {$other eq $net || $other_root ne $root || $other_depth != $depth || $other_count >= $clock_fanout
                || [macro_between {*}$other_point {*}$sink_point]} {
                continue
            }
            set distance [expr {abs([lindex $other_point 0] - [lindex $sink_point 0])
                                + abs([lindex $other_point 1] - [lindex $sink_point 1])}]
            if {$best eq "" || $distance < $best_distance} {
                set best $other
                set best_distance $distance
            }
        }
        if {$best ne "" && $best_distance > $clock_leaf_reach * [$block getDbUnitsPerMicron]} {
            set best ""
        }
        if {$best eq ""} {
            incr kept
            puts "clock leaf rows: no leaf net for [[$iterm getInst] getName] on its side within reach"
            continue
        }
        puts [format "clock leaf rows: %s from %s to %s, %.1f um from its driver" [[$iterm getInst] getName] \
            [$net getName] [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
        $iterm disconnect
        $iterm connect $best
        dict set leaves $best [lreplace [dict get $leaves $best] 2 2 [expr {[lindex [dict get $leaves $best] 2] + 1}]]
        dict set leaves $net [lreplace [dict get $leaves $net] 2 2 [expr {[lindex [dict get $leaves $net] 2] - 1}]]
        incr moved
    }
}
puts "clock leaf rows: $moved sinks moved to a leaf net on their side of the macro rows, $kept left"
