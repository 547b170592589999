# ============================================================================
# eco_common.tcl  Loading and figures shared by the ECO scripts
# ============================================================================

source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] channels.tcl]

set eco_dir $::env(FLOW_ECO)
file mkdir $eco_dir

# ----------------------------------------------------------------------------
# Production limits
# ----------------------------------------------------------------------------

set eco_budget_share     0.04
set eco_hold_margin      0.030
set eco_high_fanout      6

# Cells that repairs may add; the other drive strengths of the layout's own
# combinational cells stay free for resizing
set eco_new_cells        {sg13g2_buf_* sg13g2_dlygate*}

# ----------------------------------------------------------------------------
# Loading
# ----------------------------------------------------------------------------

# Both modes at both corners, with each corner's parasitics from the stem
proc read_scene_parasitics {stem} {
    dict for {corner scale} $::corner_capacitance {
        dict for {mode sdc} $::mode_sdcs {
            read_spef -corner ${mode}_$corner ${stem}_$corner.spef
        }
    }
}

# Cells that are not fill, the base of the change budget
proc counted_insts {} {
    set insts {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isFiller]} {
            lappend insts $inst
        }
    }
    return $insts
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# Endpoints of one scene whose hold slack is under each bound
proc hold_endpoints {scene bounds} {
    set slack_max [tcl::mathfunc::max {*}$bounds]
    set report $::eco_dir/hold_ends_$scene.rpt
    report_checks -path_delay min -scenes $scene -format end -group_path_count 1000000 \
        -slack_max $slack_max -digits 4 > $report
    set text [read_text $report]
    set counts [lmap bound $bounds {expr 0}]
    foreach line [split $text \n] {
        if {![regexp {^\s*\S+(?:\s+\(\S+\))?\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+)\s+\((?:MET|VIOLATED)\)} $line -> slack]} {
            continue
        }
        set index 0
        foreach bound $bounds {
            if {$slack < $bound} {
                lset counts $index [expr {[lindex $counts $index] + 1}]
            }
            incr index
        }
    }
    return $counts
}

# Pins of one scene over their transition limit: {pin limit slew}
proc slew_violators {scene} {
    set report $::eco_dir/slew_$scene.rpt
    report_check_types -max_slew -violators -scenes $scene -digits 3 > $report
    set text [read_text $report]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin limit slew]} {
            lappend pins [list $pin $limit $slew]
        }
    }
    return $pins
}

# Net of a pin or port named in a timer report, in the database
proc report_net_of {name} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } else {
        set net [get_nets -quiet -of_objects [get_ports -quiet $name]]
    }
    if {$net eq ""} {
        return NULL
    }
    [ord::get_db_block] findNet [get_full_name $net]
}

# Class of a net over its limit, the first that applies: sram, port,
# gate_enable, channel, fanout or other
proc net_class {net} {
    if {[llength [$net getBTerms]]} {
        set port 1
    } else {
        set port 0
    }
    set ys {}
    set loads 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} {
            return sram
        }
        if {[$master getName] eq $::clock_gate_master && [$iterm isInputSignal]
            && [[$iterm getMTerm] getName] ne "CLK"} {
            return gate_enable
        }
        if {[$iterm isInputSignal]} {
            incr loads
        }
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend ys $y
        }
    }
    if {$port} {
        return port
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
            lappend ys $y
        }
    }
    if {[llength $ys]} {
        set low  [tcl::mathfunc::min {*}$ys]
        set high [tcl::mathfunc::max {*}$ys]
        foreach row $::eco_macro_rows {
            lassign $row bottom top
            if {$low < $bottom && $high > $top} {
                return channel
            }
        }
    }
    if {$loads >= $::eco_high_fanout} {
        return fanout
    }
    return other
}

set eco_net_classes {sram port gate_enable channel fanout other}

# Signal nets over their limit in one scene: dict of net name to {class
# worst_slew}. Clock nets, held to the clock-path limit, are left out.
proc signal_violations {scene} {
    set nets {}
    foreach entry [slew_violators $scene] {
        lassign $entry pin limit slew
        set net [report_net_of $pin]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            continue
        }
        if {$net eq "NULL"} {
            error "slew report: no net for $pin"
        }
        set name [$net getName]
        if {[dict exists $nets $name]} {
            set slew [expr {max($slew, [lindex [dict get $nets $name] 1])}]
            dict set nets $name [list [lindex [dict get $nets $name] 0] $slew]
        } else {
            dict set nets $name [list [net_class $net] $slew]
        }
    }
    return $nets
}

# Pins of clock nets over their limit in one scene
proc clock_violations {scene} {
    set pins {}
    foreach entry [slew_violators $scene] {
        set net [report_net_of [lindex $entry 0]]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            lappend pins $entry
        }
    }
    return $pins
}

# One row a scene: setup and hold WNS, hold endpoints under 0 and under the
# margin, and signal nets and clock pins over their limits
proc scene_figures {} {
    set figures {}
    foreach scene [scene_names] {
        lassign [hold_endpoints $scene [list 0.0 $::eco_hold_margin]] hold_fails hold_near
        set nets [signal_violations $scene]
        dict set figures $scene [dict create \
            setup_wns [worst_slack -max -scene $scene] \
            setup_tns [total_negative_slack -max -scene $scene] \
            hold_wns  [worst_slack -min -scene $scene] \
            hold_fails $hold_fails hold_near $hold_near \
            slew_nets $nets clock_pins [llength [clock_violations $scene]]]
    }
    return $figures
}

proc write_scene_table {file figures} {
    puts $file [format "%-12s %9s %9s %9s %9s %9s %9s %9s" scene setup_wns setup_tns hold_wns \
        hold_fail hold_near slew_nets clock_pin]
    dict for {scene values} $figures {
        puts $file [format "%-12s %9.3f %9.3f %9.3f %9d %9d %9d %9d" $scene \
            [dict get $values setup_wns] [dict get $values setup_tns] [dict get $values hold_wns] \
            [dict get $values hold_fails] [dict get $values hold_near] \
            [dict size [dict get $values slew_nets]] [dict get $values clock_pins]]
    }
}

proc write_class_table {file figures} {
    puts $file [format "%-12s %s" scene [join [lmap class $::eco_net_classes {format %11s $class}] " "]]
    dict for {scene values} $figures {
        set counts [dict create]
        foreach class $::eco_net_classes {
            dict set counts $class 0
        }
        dict for {net entry} [dict get $values slew_nets] {
            dict incr counts [lindex $entry 0]
        }
        puts $file [format "%-12s %s" $scene \
            [join [lmap class $::eco_net_classes {format %11d [dict get $counts $class]}] " "]]
    }
}

proc write_net_list {path figures} {
    set file [open $path w]
    dict for {scene values} $figures {
        dict for {net entry} [dict get $values slew_nets] {
            lassign $entry class slew
            puts $file [format "%-12s %-12s %6.3f %s" $scene $class $slew $net]
        }
    }
    close $file
}

# ----------------------------------------------------------------------------
# Changes against the base
# ----------------------------------------------------------------------------

# Master, place and orientation of every counted cell
proc cell_record {} {
    set record {}
    foreach inst [counted_insts] {
        dict set record [$inst getName] [list [[$inst getMaster] getName] \
            {*}[$inst getLocation] [$inst getOrient]]
    }
    return $record
}

# Counts of cells added, resized, moved and removed since the record; a
# resized cell that also moved counts once, as resized
proc cell_changes {record} {
    set changes [dict create added {} resized {} moved {} removed {}]
    set seen {}
    foreach inst [counted_insts] {
        set name [$inst getName]
        dict set seen $name 1
        if {![dict exists $record $name]} {
            dict lappend changes added $name
            continue
        }
        lassign [dict get $record $name] master x y orient
        if {[[$inst getMaster] getName] ne $master} {
            dict lappend changes resized $name
        } elseif {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
            dict lappend changes moved $name
        }
    }
    dict for {name entry} $record {
        if {![dict exists $seen $name]} {
            dict lappend changes removed $name
        }
    }
    return $changes
}

# Pins of every signal net, to find the nets whose wiring no longer fits
proc net_record {} {
    set record {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] \
                [[$inst getMaster] getName]]
        }
        dict set record [$net getName] [lsort $pins]
    }
    return $record
}

proc touched_nets {record} {
    set nets {}
    dict for {name pins} [net_record] {
        if {![dict exists $record $name] || [dict get $record $name] ne $pins} {
            lappend nets $name
        }
    }
    return $nets
}

# Delay cells, and buffers that hold repair named, as a share of cell area
proc hold_cell_share {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set cell_area 0.0
    set hold_area 0.0
    foreach inst [counted_insts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
        set cell_area [expr {$cell_area + $area}]
        if {[string match sg13g2_dlygate* [$master getName]]
            || ([string match sg13g2_buf_* [$master getName]] && [string match *hold* [$inst getName]])} {
            set hold_area [expr {$hold_area + $area}]
        }
    }
    expr {100.0 * $hold_area / $cell_area}
}

# ----------------------------------------------------------------------------
# What the repair may use and touch
# ----------------------------------------------------------------------------

# Library cells that no repair may pick: all but buffers, delay cells and
# the other sizes of the combinational cells that the layout holds, and
# always antenna diodes and those that the base flow bars
proc eco_dont_use {} {
    set stems {}
    foreach inst [counted_insts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} {
            continue
        }
        regsub {_\d+$} [$master getName] {} stem
        dict set stems $stem 1
    }
    set barred {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {[$master isBlock] || [$master isFiller]} {
                continue
            }
            set allowed 0
            foreach pattern $::eco_new_cells {
                if {[string match $pattern $name]} {
                    set allowed 1
                }
            }
            regsub {_\d+$} $name {} stem
            if {![$master isSequential] && [dict exists $stems $stem]
                && ![dict exists $::tie_cells $name]} {
                set allowed 1
            }
            foreach pattern $::repair_dont_use {
                if {[string match $pattern $name]} {
                    set allowed 0
                }
            }

            # The base's diodes would otherwise pass as a size of a cell
            # that the layout holds
            if {[$master getType] eq "CORE_ANTENNACELL"} {
                set allowed 0
            }
            if {!$allowed} {
                lappend barred $name
            }
        }
    }
    lsort -unique $barred
}

# Flops, macros, clock gates, clock buffers and clock nets stay as they are
proc freeze_clock_and_registers {} {
    set frozen 0
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        $net setDoNotTouch 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                [$iterm getInst] setDoNotTouch 1
            }
        }
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} {
            $inst setDoNotTouch 1
        }
        if {[$inst isDoNotTouch]} {
            incr frozen
        }
    }
    return $frozen
}
