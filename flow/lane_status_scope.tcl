# ============================================================================
# lane_status_scope.tcl  Lane status joins read from the compact layout
# ============================================================================

source [file join [file dirname [info script]] eco_common.tcl]

set ::clock_tree_built 1
open_scenes final
read_scene_parasitics $build_dir/final

set out_dir $::env(LANE_STATUS_OUT)
file mkdir $out_dir
set report [open $out_dir/scope.rpt w]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} { expr {$value / double($::dbu)} }

proc centre_of {inst} {
    set box [$inst getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_of {inst} {
    lassign [centre_of $inst] x y
    format "(%.1f, %.1f)" $x $y
}

proc net_of {iterm} {
    set net [$iterm getNet]
    expr {$net eq "NULL" ? "-" : [$net getName]}
}

proc pins_of {inst} {
    set text {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            lappend text "[[$iterm getMTerm] getName]=[net_of $iterm]"
        }
    }
    join $text " "
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Wire length and shapes by layer of a routed net
proc wiring_of {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return "no wiring"
    }
    set layers {}
    set length 0
    set shape [odb::dbShape]
    set walker [odb::dbWireShapeItr]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            dict incr layers [[$via getBottomLayer] getName]+
            continue
        }
        dict incr layers [[$shape getTechLayer] getName]
        incr length [expr {max([$shape getDX], [$shape getDY])}]
    }
    set text [format "%.0f um," [um $length]]
    foreach layer [lsort [dict keys $layers]] {
        append text " $layer [dict get $layers $layer]"
    }
    return $text
}

puts $report "Start layout [file normalize $build_dir/final.odb]"
puts $report ""

# ----------------------------------------------------------------------------
# Lane enables applied to the open event
# ----------------------------------------------------------------------------

set enable_flops {}
puts $report "Applied lane enables (event_enabled), place in um, Q net, loads, wiring"
for {set lane 0} {$lane < 4} {incr lane} {
    set matches [get_cells -quiet "g_lane\\\[$lane\\\].u_lane.u_col_merge.event_enabled*"]
    if {[llength $matches] != 1} {
        error "scope: lane $lane has [llength $matches] event_enabled registers"
    }
    set flop [$block findInst [get_full_name $matches]]
    lappend enable_flops $flop
    set net [[$flop findITerm Q] getNet]
    puts $report [format "  lane %d  %-24s %-18s %s" $lane [[$flop getMaster] getName] [place_of $flop] [$net getName]]
    puts $report [format "          %d loads, %s" [llength [loads_of $net]] [wiring_of $net]]
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        puts $report [format "          %-40s %-16s %s" [$inst getName] [[$inst getMaster] getName] [place_of $inst]]
    }
}
puts $report ""

# ----------------------------------------------------------------------------
# Read data registers and their hold select
# ----------------------------------------------------------------------------

puts $report "Read data registers s_axi_rdata\[4:0\], the D net's driver and one level behind it"
set join_x 0.0
set join_y 0.0
for {set bit 0} {$bit < 5} {incr bit} {
    set flop [$block findInst [get_full_name [get_cells "u_axi_regs.s_axi_rdata\\\[$bit\\\]*"]]]
    lassign [centre_of $flop] x y
    set join_x [expr {$join_x + $x / 5.0}]
    set join_y [expr {$join_y + $y / 5.0}]
    set d_net [[$flop findITerm D] getNet]
    set select [[driver_of $d_net] getInst]
    puts $report [format "  bit %d  %-38s %s  D %s" $bit [$flop getName] [place_of $flop] [$d_net getName]]
    puts $report [format "          %-16s %-10s %s  %s" [[$select getMaster] getName] [$select getName] \
        [place_of $select] [pins_of $select]]
    foreach iterm [$select getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set driver [driver_of [$iterm getNet]]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        puts $report [format "            %-4s <- %-16s %-40s %s" [[$iterm getMTerm] getName] \
            [[$inst getMaster] getName] [$inst getName] [pins_of $inst]]
    }
    puts $report [format "          D wiring %s" [wiring_of $d_net]]
}
puts $report [format "  join point, mean of the five registers: (%.1f, %.1f)" $join_x $join_y]
puts $report ""

# ----------------------------------------------------------------------------
# Read strobe
# ----------------------------------------------------------------------------

# The strobe is the AND of arvalid, through its input buffer, and the
# arready register
set arready [$block findInst [get_full_name [get_cells "u_axi_regs.s_axi_arready*"]]]
set arready_net [[$arready findITerm Q] getNet]
set valid_net [[lindex [[$block findBTerm s_axi_arvalid] getNet] 0] getName]
set valid_buffer_net ""
foreach iterm [loads_of [$block findNet $valid_net]] {
    set valid_buffer_net [net_of [lindex [lmap item [[$iterm getInst] getITerms] \
        {expr {[$item isOutputSignal] ? $item : [continue]}}] 0]]
}
set read_net ""
foreach iterm [loads_of $arready_net] {
    set inst [$iterm getInst]
    set inputs [lmap item [$inst getITerms] {expr {[$item isInputSignal] ? [net_of $item] : [continue]}}]
    if {[string match sg13g2_and2* [[$inst getMaster] getName]] && $valid_buffer_net in $inputs} {
        set read_net [net_of [$inst findITerm X]]
        puts $report "Read strobe: $read_net = [[$inst getMaster] getName] [$inst getName] [pins_of $inst]"
    }
}
if {$read_net eq ""} {
    error "scope: no read strobe found"
}
puts $report [format "  %d loads, %s" [llength [loads_of [$block findNet $read_net]]] \
    [wiring_of [$block findNet $read_net]]]
puts $report ""

# ----------------------------------------------------------------------------
# Read-word decode
# ----------------------------------------------------------------------------

# Logic values of the cells met in the decode
proc cell_value {master values} {
    set kind [regsub {^sg13g2_} [regsub {_\d+$} $master {}] {}]
    set in [lambda_inputs $values]
    dict with in {}
    switch -- $kind {
        inv    { return [expr {!$A}] }
        buf    { return $A }
        and2   { return [expr {$A && $B}] }
        and3   { return [expr {$A && $B && $C}] }
        and4   { return [expr {$A && $B && $C && $D}] }
        nand2  { return [expr {!($A && $B)}] }
        nand3  { return [expr {!($A && $B && $C)}] }
        nand4  { return [expr {!($A && $B && $C && $D)}] }
        or2    { return [expr {$A || $B}] }
        or3    { return [expr {$A || $B || $C}] }
        or4    { return [expr {$A || $B || $C || $D}] }
        nor2   { return [expr {!($A || $B)}] }
        nor3   { return [expr {!($A || $B || $C)}] }
        nor4   { return [expr {!($A || $B || $C || $D)}] }
        xor2   { return [expr {$A != $B}] }
        xnor2  { return [expr {$A == $B}] }
        a21oi  { return [expr {!(($A1 && $A2) || $B1)}] }
        a21o   { return [expr {($A1 && $A2) || $B1}] }
        o21ai  { return [expr {!(($A1 || $A2) && $B1)}] }
        default { return "" }
    }
}

proc lambda_inputs {values} {
    set names {A 0 B 0 C 0 D 0 A1 0 A2 0 B1 0}
    dict for {pin value} $values {
        dict set names $pin $value
    }
    return $names
}

# Nets up to three cells from the address input buffers, evaluated for
# each of the 64 words; those true at one word only are decode terms
set address_nets {}
for {set bit 2} {$bit < 8} {incr bit} {
    set port_net [[$block findBTerm "s_axi_araddr\[$bit\]"] getNet]
    set buffer [[lindex [loads_of $port_net] 0] getInst]
    dict set address_nets [net_of [lindex [lmap item [$buffer getITerms] \
        {expr {[$item isOutputSignal] ? $item : [continue]}}] 0]] [expr {$bit - 2}]
}
set cone {}
set frontier [dict keys $address_nets]
for {set level 0} {$level < 3} {incr level} {
    set next {}
    foreach name $frontier {
        foreach iterm [loads_of [$block findNet $name]] {
            set inst [$iterm getInst]
            if {[lsearch -exact $cone $inst] < 0} {
                lappend cone $inst
                foreach item [$inst getITerms] {
                    if {[$item isOutputSignal]} {
                        lappend next [net_of $item]
                    }
                }
            }
        }
    }
    set frontier $next
}

set terms {}
for {set word 0} {$word < 64} {incr word} {
    set value {}
    dict for {name bit} $address_nets {
        dict set value $name [expr {($word >> $bit) & 1}]
    }
    # Cells in the order found, repeated until no value changes
    for {set pass 0} {$pass < 4} {incr pass} {
        foreach inst $cone {
            set inputs {}
            set known 1
            foreach item [$inst getITerms] {
                if {![$item isInputSignal]} {
                    continue
                }
                set name [net_of $item]
                if {![dict exists $value $name]} {
                    set known 0
                    break
                }
                dict set inputs [[$item getMTerm] getName] [dict get $value $name]
            }
            if {!$known} {
                continue
            }
            set result [cell_value [[$inst getMaster] getName] $inputs]
            if {$result eq ""} {
                continue
            }
            foreach item [$inst getITerms] {
                if {[$item isOutputSignal]} {
                    dict set value [net_of $item] $result
                }
            }
        }
    }
    dict for {name result} $value {
        if {$result} {
            dict lappend terms $name $word
        }
    }
}
puts $report "Decode nets of s_axi_araddr\[7:2\] within three cells, with the words at which each is 1"
dict for {name words} $terms {
    if {[dict exists $address_nets $name]} {
        continue
    }
    if {[llength $words] <= 16} {
        set inst [[driver_of [$block findNet $name]] getInst]
        puts $report [format "  %-10s %-16s words %-30s %s" $name [[$inst getMaster] getName] \
            [join $words ,] [pins_of $inst]]
    }
}
puts $report ""

# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------

# A spare is free while its output is open and every input is on its
# group's tie net
set groups {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(\d+)_} [$inst getName] -> group]} {
        continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set free 0
        }
        if {[$iterm isInputSignal] && [net_of $iterm] ne "spare_${group}_low"} {
            set free 0
        }
    }
    dict lappend groups $group [list $inst $free]
}

proc group_line {group members} {
    set names {}
    set x 0.0
    set y 0.0
    foreach member $members {
        lassign $member inst free
        lassign [centre_of $inst] cx cy
        set x [expr {$x + $cx / [llength $members]}]
        set y [expr {$y + $cy / [llength $members]}]
        if {$free} {
            lappend names [regsub {^sg13g2_} [[$inst getMaster] getName] {}]
        }
    }
    list $x $y [join $names " "]
}

puts $report "Spare groups within 250 um of the join point (Manhattan), with their free cells"
dict for {group members} $groups {
    lassign [group_line $group $members] x y free
    set distance [expr {abs($x - $join_x) + abs($y - $join_y)}]
    if {$distance <= 250.0} {
        puts $report [format "  group %-3d (%.1f, %.1f) %5.0f um  %s" $group $x $y $distance $free]
    }
}
puts $report ""
puts $report "Spare groups within 100 um of each applied-enable register"
foreach flop $enable_flops {
    lassign [centre_of $flop] fx fy
    dict for {group members} $groups {
        lassign [group_line $group $members] x y free
        set distance [expr {abs($x - $fx) + abs($y - $fy)}]
        if {$distance <= 100.0} {
            puts $report [format "  %-48s group %-3d (%.1f, %.1f) %4.0f um" [$flop getName] $group $x $y $distance]
        }
    }
    puts $report [format "  %-48s to the join point %.0f um (Manhattan)" [$flop getName] \
        [expr {abs($fx - $join_x) + abs($fy - $join_y)}]]
}
puts $report ""
puts $report "All spare groups: place and free cells"
dict for {group members} $groups {
    lassign [group_line $group $members] x y free
    puts $report [format "  group %-3d (%7.1f, %6.1f)  %d free  %s" $group $x $y [llength $free] $free]
}
puts $report ""

# ----------------------------------------------------------------------------
# Start timing at the joins
# ----------------------------------------------------------------------------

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

puts $report "Start slack at the read data registers' D pins and from the enable registers (ns)"
set data_pins {}
for {set bit 0} {$bit < 5} {incr bit} {
    lappend data_pins [get_pins -of_objects [get_cells "u_axi_regs.s_axi_rdata\\\[$bit\\\]*"] -filter "lib_pin_name == D"]
}
set enable_pins [get_pins -of_objects [get_cells "g_lane*.u_lane.u_col_merge.event_enabled*"] -filter "lib_pin_name == CLK"]
puts $report [format "  %-12s %12s %12s %12s %12s" scene data_setup data_hold enable_setup enable_hold]
foreach scene [scene_names] {
    puts $report [format "  %-12s %12s %12s %12s %12s" $scene \
        [worst_path_slack -to $data_pins -path_delay max -scenes $scene] \
        [worst_path_slack -to $data_pins -path_delay min -scenes $scene] \
        [worst_path_slack -from $enable_pins -path_delay max -scenes $scene] \
        [worst_path_slack -from $enable_pins -path_delay min -scenes $scene]]
}
close $report
puts "scope: wrote $out_dir/scope.rpt"
