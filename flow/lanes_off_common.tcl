# ============================================================================
# lanes_off_common.tcl  Lane-enable bits, readers and the planned edits
# ============================================================================

set lane_enable_pattern  {u_axi_regs.lane_enable\[%d\]*}
set write_data_pattern   {s_axi_wdata[%d]}
set write_inverter       sg13g2_inv_1
set repeater_masters     {sg13g2_inv_* sg13g2_buf_* sg13g2_dlygate*}
set inverter_masters     {sg13g2_inv_*}
set scan_data_pin        SCD

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

proc master_matches {inst patterns} {
    set name [[$inst getMaster] getName]
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc is_repeater {inst} {
    master_matches $inst $::repeater_masters
}

proc is_inverter {inst} {
    master_matches $inst $::inverter_masters
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance_um {a b} {
    lassign $a ax ay
    lassign $b bx by
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {(abs($ax - $bx) + abs($ay - $by)) / double($dbu)}
}

proc lane_enable_flop {bit} {
    set pattern [format $::lane_enable_pattern $bit]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        # The database keeps the escapes of the netlist's bus brackets
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "lanes_off: [llength $found] cells match $pattern"
    }
    return [lindex $found 0]
}

proc flop_q_net {flop} {
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} {
        error "lanes_off: [$flop getName]/Q is open"
    }
    return $net
}

# Net through buffers back to its first driver that is not a buffer
proc source_through_buffers {net} {
    while {1} {
        set driver [driver_inst $net]
        if {$driver eq "NULL" || ![master_matches $driver {sg13g2_buf_* sg13g2_dlygate*}]} {
            return $net
        }
        set net [[input_iterm $driver] getNet]
    }
}

# ----------------------------------------------------------------------------
# Reader tree of one bit
# ----------------------------------------------------------------------------

# The stored bit's net and every net behind buffers and inverters from it,
# each with its parity against the stored bit, and the pins at the tree's
# edge with their class: scan (a scan data pin), hold (the bit's own
# write-select gate) or reader.
proc bit_tree {bit} {
    set flop [lane_enable_flop $bit]
    set q [flop_q_net $flop]
    set mux [driver_inst [source_through_buffers [[$flop findITerm D] getNet]]]
    set parity [dict create [$q getName] 0]
    set repeaters {}
    set edges {}
    set queue [list $q]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set net_parity [dict get $parity [$net getName]]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                set next [output_net $inst]
                lappend repeaters $inst
                dict set parity [$next getName] [expr {$net_parity ^ [is_inverter $inst]}]
                lappend queue $next
            } elseif {[[$iterm getMTerm] getName] eq $::scan_data_pin} {
                lappend edges [list $iterm $net scan]
            } elseif {$inst eq $mux} {
                lappend edges [list $iterm $net hold]
            } else {
                lappend edges [list $iterm $net reader]
            }
        }
    }
    dict create flop $flop q $q mux $mux parity $parity repeaters $repeaters edges $edges
}

# Nets of a repeater's fan-out, its own output net first
proc subtree_nets {inst} {
    set nets {}
    set queue [list [output_net $inst]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        lappend nets [$net getName]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
                lappend queue [output_net [$iterm getInst]]
            }
        }
    }
    return $nets
}

# Points where a net stays after the move: its driver, the repeaters it
# feeds and its scan and hold pins
proc net_anchors {tree names} {
    set anchors {}
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        dict lappend anchors $name [inst_center [driver_inst $net]]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
                dict lappend anchors $name [inst_center [$iterm getInst]]
            }
        }
    }
    foreach edge [dict get $tree edges] {
        lassign $edge iterm net class
        if {$class ne "reader" && [dict exists $anchors [$net getName]]} {
            dict lappend anchors [$net getName] [inst_center [$iterm getInst]]
        }
    }
    return $anchors
}

# Nearest net of the given parity among the anchors: {net distance}
proc nearest_net {tree anchors point want} {
    set best ""
    set best_distance 0.0
    dict for {name points} $anchors {
        if {[dict get $tree parity $name] != $want} {
            continue
        }
        foreach anchor $points {
            set distance [distance_um $point $anchor]
            if {$best eq "" || $distance < $best_distance} {
                set best $name
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "lanes_off: no net of parity $want near $point"
    }
    list $best $best_distance
}

# Every reader must see the other parity. A fan-out of repeaters that
# feeds readers alone is either moved whole, by its first repeater's input,
# or left in place with its readers moved, whichever adds less wire. Other
# readers move to the nearest net of the other parity. Each move is
# {pin from to distance}.
proc reader_moves {tree} {
    set parity [dict get $tree parity]
    set readers_on {}
    set kept_on {}
    foreach edge [dict get $tree edges] {
        lassign $edge iterm net class
        if {$class eq "reader"} {
            dict lappend readers_on [$net getName] $iterm
        } else {
            dict lappend kept_on [$net getName] $iterm
        }
    }

    # Fan-outs that feed readers alone, and the nets outside them
    set pure {}
    foreach inst [dict get $tree repeaters] {
        set nets [subtree_nets $inst]
        set only_readers 1
        foreach name $nets {
            if {[dict exists $kept_on $name]} {
                set only_readers 0
            }
        }
        if {$only_readers} {
            dict set pure [$inst getName] $nets
        }
    }
    set trunk {}
    foreach name [dict keys $parity] {
        set inside 0
        dict for {root nets} $pure {
            if {$name in $nets} {
                set inside 1
            }
        }
        if {!$inside} {
            lappend trunk $name
        }
    }

    set moves {}
    set anchored $trunk
    set block [ord::get_db_block]
    dict for {root nets} $pure {
        set inst [$block findInst $root]
        set input [input_iterm $inst]
        set from [[$input getNet] getName]
        if {$from ni $trunk} {
            continue
        }
        set here [inst_center $inst]
        lassign [nearest_net $tree [net_anchors $tree $trunk] $here [expr {1 - [dict get $parity $from]}]] \
            root_to root_distance
        set leaf_moves {}
        set leaf_distance 0.0
        set anchors [net_anchors $tree [concat $trunk $nets]]
        foreach name $nets {
            foreach iterm [expr {[dict exists $readers_on $name] ? [dict get $readers_on $name] : {}}] {
                lassign [nearest_net $tree $anchors [inst_center [$iterm getInst]] \
                    [expr {1 - [dict get $parity $name]}]] to distance
                lappend leaf_moves [list $iterm $name $to $distance]
                set leaf_distance [expr {$leaf_distance + $distance}]
            }
        }
        if {$root_distance <= $leaf_distance} {
            lappend moves [list $input $from $root_to $root_distance]
        } else {
            lappend moves {*}$leaf_moves
            lappend anchored {*}$nets
        }
    }

    set anchors [net_anchors $tree $anchored]
    foreach name $trunk {
        foreach iterm [expr {[dict exists $readers_on $name] ? [dict get $readers_on $name] : {}}] {
            lassign [nearest_net $tree $anchors [inst_center [$iterm getInst]] \
                [expr {1 - [dict get $parity $name]}]] to distance
            lappend moves [list $iterm $name $to $distance]
        }
    }
    return $moves
}

# The write-select gate's pin on the write data, traced back through
# buffers to the data port of the bit
proc write_data_iterm {tree bit} {
    set port [format $::write_data_pattern $bit]
    foreach iterm [[dict get $tree mux] getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [source_through_buffers [$iterm getNet]]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return $iterm
            }
        }
    }
    error "lanes_off: no pin of [[dict get $tree mux] getName] traces back to $port"
}

# Gates whose output inverts every input, so that the stored complement can
# be folded into them
proc mux_is_inverting {mux} {
    string match {sg13g2_a22oi_*} [[$mux getMaster] getName]
}

# The nearest fill cell wide enough for the write-data inverter
proc nearest_fill {here width {taken {}}} {
    set best ""
    set best_distance 0.0
    foreach candidate [[ord::get_db_block] getInsts] {
        set master [$candidate getMaster]
        if {![$master isFiller] || [$master getWidth] < $width || [$candidate getName] in $taken} {
            continue
        }
        set distance [distance_um $here [inst_center $candidate]]
        if {$best eq "" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "lanes_off: no fill cell of [expr {$width}] dbu or more"
    }
    return $best
}

# ----------------------------------------------------------------------------
# Timing of the changed paths
# ----------------------------------------------------------------------------

proc lane_gate_pins {} {
    set pins {}
    foreach gate [get_cells -hierarchical -filter "ref_name == $::clock_gate_master"] {
        if {[string match {g_lane*} [get_full_name $gate]]} {
            lappend pins [get_pins -of_objects $gate -filter "lib_pin_name == GATE"]
        }
    }
    return $pins
}

proc lane_enable_pins {pin} {
    set pins {}
    for {set bit 0} {$bit < 4} {incr bit} {
        lappend pins [get_pins [[lane_enable_flop $bit] getName]/$pin]
    }
    return $pins
}

# Worst slack of the paths that the arguments select, or "none"
proc worst_path_slack {args} {
    set worst none
    foreach path [find_timing_paths {*}$args -group_path_count 10000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq "none"} {
        return none
    }
    format %.3f $worst
}

# One line a scene and path class: setup and hold, or recovery and removal
proc write_changed_paths {file} {
    set classes [list \
        "fan-out of LANE_EN" [list -from [lane_enable_pins CLK]] \
        "LANE_EN D side"     [list -to [lane_enable_pins D]] \
        "lane gate enables"  [list -to [lane_gate_pins]] \
        "AXI reset at bits"  [list -to [lane_enable_pins RESET_B]]]
    puts $file [format "%-12s %-20s %10s %10s" scene class max_ns min_ns]
    foreach scene [scene_names] {
        foreach {label selection} $classes {
            set late [worst_path_slack {*}$selection -path_delay max -scenes $scene]
            set early [worst_path_slack {*}$selection -path_delay min -scenes $scene]
            puts $file [format "%-12s %-20s %10s %10s" $scene $label $late $early]
        }
    }
}

# ----------------------------------------------------------------------------
# Planned edits
# ----------------------------------------------------------------------------

# A reader moved across more than this would load the net's driver, a
# one-times flop or a small inverter, with a wire that it was not sized for
# (a move of 225 um onto an inverter's net gave 1.0 ns of slew). Such readers
# get an inverter of their own at their side instead, fed from the net that
# already reaches them.
set reader_reach_um 150

# Every edit of the change, worked out on the unchanged netlist: reader
# moves {pin from to distance}, reader inverters {name net pins point} and
# write inverters {name pin net point}, one dict a bit
proc planned_edits {} {
    set plan {}
    for {set bit 0} {$bit < 4} {incr bit} {
        set tree [bit_tree $bit]
        set moves {}
        set far {}
        foreach move [reader_moves $tree] {
            lassign $move iterm from to distance
            if {$distance > $::reader_reach_um} {
                dict lappend far $from $iterm
            } else {
                lappend moves $move
            }
        }
        set readers {}
        set index 0
        dict for {from pins} $far {
            set xs 0
            set ys 0
            foreach iterm $pins {
                lassign [inst_center [$iterm getInst]] x y
                incr xs $x
                incr ys $y
            }
            set point [list [expr {$xs / [llength $pins]}] [expr {$ys / [llength $pins]}]]
            lappend readers [list lane_enable_read_inv_${bit}_$index $from $pins $point]
            incr index
        }
        set data [write_data_iterm $tree $bit]
        set writer [list lane_enable_write_inv_$bit $data [[$data getNet] getName] \
            [inst_center [dict get $tree mux]]]
        dict set plan $bit [dict create moves $moves readers $readers writer $writer]
    }
    return $plan
}
