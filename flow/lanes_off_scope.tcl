# ============================================================================
# lanes_off_scope.tcl  Lane-enable bits read from a signed-off layout
# ============================================================================

source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] lanes_off_common.tcl]

set ::clock_tree_built 1
open_scenes final
read_scene_parasitics $build_dir/final

set out_dir $::env(LANES_OFF_OUT)
file mkdir $out_dir
set report [open $out_dir/scope.rpt w]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc place_of {inst} {
    set box [$inst getBBox]
    format "(%.2f, %.2f)" [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]
}

proc pins_of {inst} {
    set text {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            set net [$iterm getNet]
            lappend text "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
        }
    }
    join $text " "
}

puts $report "Start layout [file normalize $build_dir/final.odb]"
puts $report ""

# ----------------------------------------------------------------------------
# Library
# ----------------------------------------------------------------------------

puts $report "Flops of the kit with a set pin or a complement output"
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {![string match {sg13g2_*df*} $name] && ![string match {sg13g2_*dl*} $name]} {
            continue
        }
        set pins {}
        foreach mterm [$master getMTerms] {
            lappend pins [$mterm getName]
        }
        if {"SET_B" in $pins || "Q_N" in $pins} {
            puts $report [format "  %-20s %s" $name [join [lsort $pins] " "]]
        }
    }
}
puts $report ""

# ----------------------------------------------------------------------------
# Bits, write side and readers
# ----------------------------------------------------------------------------

set all_moves {}
set plan [planned_edits]
set taken {}
set inverter_width [[[ord::get_db] findMaster $write_inverter] getWidth]
for {set bit 0} {$bit < 4} {incr bit} {
    set tree [bit_tree $bit]
    set flop [dict get $tree flop]
    set mux [dict get $tree mux]
    puts $report "LANE_EN\[$bit\]"
    puts $report "  flop      [$flop getName] [[$flop getMaster] getName] [place_of $flop]"
    puts $report "            [pins_of $flop]"
    puts $report "  write     [$mux getName] [[$mux getMaster] getName] [place_of $mux]"
    puts $report "            [pins_of $mux]"
    set data [write_data_iterm $tree $bit]
    puts $report "            write data on [pin_name $data]"
    puts $report "            the gate inverts every input: [mux_is_inverting $mux]"
    foreach inst [dict get $tree repeaters] {
        set in [[input_iterm $inst] getNet]
        set out [output_net $inst]
        puts $report [format "  repeater  %-18s %-16s %-20s %s -> %s (parity %d)" [$inst getName] \
            [[$inst getMaster] getName] [place_of $inst] [$in getName] [$out getName] \
            [dict get $tree parity [$out getName]]]
    }
    foreach edge [dict get $tree edges] {
        lassign $edge iterm net class
        puts $report [format "  %-8s  %-44s %-16s %-20s on %s (parity %d)" $class [pin_name $iterm] \
            [[[$iterm getInst] getMaster] getName] [place_of [$iterm getInst]] [$net getName] \
            [dict get $tree parity [$net getName]]]
    }
    set edits [dict get $plan $bit]
    foreach move [dict get $edits moves] {
        lassign $move iterm from to distance
        puts $report [format "  move      %-44s %s -> %s (%.0f um)" [pin_name $iterm] $from $to $distance]
        lappend all_moves $move
    }
    foreach reader [dict get $edits readers] {
        lassign $reader name from pins point
        set fill [nearest_fill $point $inverter_width $taken]
        lappend taken [$fill getName]
        set names {}
        foreach iterm $pins {
            lappend names [pin_name $iterm]
        }
        puts $report "  add       $write_inverter $name on $from for [join $names {, }] in place of\
            [$fill getName] [[$fill getMaster] getName] [place_of $fill]"
    }
    lassign [dict get $edits writer] name iterm net point
    set fill [nearest_fill $point $inverter_width $taken]
    lappend taken [$fill getName]
    puts $report "  add       $write_inverter $name on $net for [pin_name $iterm] in place of\
        [$fill getName] [[$fill getMaster] getName] [place_of $fill]"
    puts $report ""
}
puts $report "Reader pins moved: [llength $all_moves]"
puts $report ""

# ----------------------------------------------------------------------------
# Lane clock gates
# ----------------------------------------------------------------------------

# Registers behind each lane gate, by unit, and the cells that make its
# enable, back to registers and ports
puts $report "Lane clock gates"
foreach gate [get_cells -hierarchical -filter "ref_name == $clock_gate_master"] {
    set name [get_full_name $gate]
    if {![string match {g_lane*} $name]} {
        continue
    }
    set units {}
    set nets [list [get_nets -of_objects [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            if {[get_property $pin is_register_clock]} {
                regsub {\.[^.]*$} [get_full_name [get_cells -of_objects $pin]] {} unit
                regsub {^g_lane\[\d\]\.u_lane\.} $unit {} unit
                dict incr units $unit
            } else {
                foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
                    lappend nets [get_nets -of_objects $output]
                }
            }
        }
    }
    puts $report "  $name"
    dict for {unit count} $units {
        puts $report [format "    clocks %4d registers of %s" $count $unit]
    }
    set enable [get_pins -of_objects $gate -filter "lib_pin_name == GATE"]
    set cone {}
    set frontier [list $enable]
    while {[llength $frontier]} {
        set frontier [lassign $frontier pin]
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set cell [get_cells -of_objects $driver]
            if {[get_property $cell is_sequential]} {
                lappend cone "register [get_full_name $cell]"
                continue
            }
            if {[get_full_name $cell] in $cone} {
                continue
            }
            lappend cone [get_full_name $cell]
            puts $report "    enable cone: [get_full_name $cell] [get_property $cell ref_name]"
            foreach input [get_pins -of_objects $cell -filter "direction == input"] {
                lappend frontier $input
            }
        }
    }
    foreach entry [lsort -unique [lsearch -all -inline $cone {register *}]] {
        puts $report "    enable from $entry"
    }
}
puts $report ""

# ----------------------------------------------------------------------------
# Ties and timing
# ----------------------------------------------------------------------------

# Tie cells by kind, and any whose net reaches the bits or their write side
puts $report "Tie cells"
set ties {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match {sg13g2_tie*} $master]} {
        dict incr ties $master
    }
}
dict for {master count} $ties {
    puts $report "  $count $master"
}
for {set bit 0} {$bit < 4} {incr bit} {
    set flop [lane_enable_flop $bit]
    set mux [dict get [bit_tree $bit] mux]
    foreach inst [list $flop $mux] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isInputSignal]} {
                set driver [driver_inst $net]
                if {$driver ne "NULL" && [string match {sg13g2_tie*} [[$driver getMaster] getName]]} {
                    puts $report "  [pin_name $iterm] is tied by [$driver getName]"
                }
            }
        }
    }
}
puts $report ""

puts $report "Changed paths on the start layout, worst slack (ns)"
write_changed_paths $report
close $report
