# ============================================================================
# lane_status_edit.tcl  Spare gates joined from a gate list
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/final.odb
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set gate_list  $::env(LANE_STATUS_GATES)
set out_dir    $::env(LANE_STATUS_OUT)
set new_prefix lane_status_

# Inputs of one AND term, by master. A term with one input on a tie net and
# another on a signal is held at 0, which fixes or removes the gate's output.
set and_terms {
    sg13g2_nand2_*   {{A B}}
    sg13g2_nand3_*   {{A B C}}
    sg13g2_and2_*    {{A B}}
    sg13g2_and3_*    {{A B C}}
    sg13g2_a21oi_*   {{A1 A2}}
    sg13g2_a21o_*    {{A1 A2}}
    sg13g2_a22oi_*   {{A1 A2} {B1 B2}}
    sg13g2_a221oi_*  {{A1 A2} {B1 B2}}
}
set mux_masters  {sg13g2_mux2_* sg13g2_mux4_*}
set tie_masters  {sg13g2_tielo sg13g2_tiehi}

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "FAIL $text"
}

proc stop_on_faults {stage} {
    if {[llength $::faults]} {
        set count [llength $::faults]
        error "lane_status: $count fault[expr {$count > 1 ? "s" : ""}] $stage, nothing written"
    }
}

proc line_label {numbers} {
    set numbers [lsort -integer -unique $numbers]
    expr {[llength $numbers] > 1 ? "lines [join $numbers {, }]" : "line $numbers"}
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc net_name {net} {
    expr {$net eq "NULL" ? "(open)" : [$net getName]}
}

proc is_spare {inst} {
    string match spare_* [$inst getName]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Drivers and loads of a net by name: {drivers loads}
proc net_ends {net} {
    set drivers {}
    set loads {}
    foreach iterm [$net getITerms] {
        switch [[$iterm getMTerm] getIoType] {
            OUTPUT  {lappend drivers [pin_name $iterm]}
            INOUT   {lappend drivers [pin_name $iterm]; lappend loads [pin_name $iterm]}
            default {lappend loads [pin_name $iterm]}
        }
    }
    foreach bterm [$net getBTerms] {
        switch [$bterm getIoType] {
            INPUT   {lappend drivers [$bterm getName]}
            INOUT   {lappend drivers [$bterm getName]; lappend loads [$bterm getName]}
            default {lappend loads [$bterm getName]}
        }
    }
    list $drivers $loads
}

proc is_tie_net {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $::tie_masters} {
            return 1
        }
    }
    return 0
}

proc spare_group {inst} {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
        return $group
    }
    return ""
}

# The tie net of the spare's own group
proc group_tie_net {inst} {
    set tie [$::block findInst spare_[spare_group $inst]_tie]
    if {$tie eq "NULL"} {
        return NULL
    }
    [output_iterm $tie] getNet
}

proc master_terms {inst} {
    set master [[$inst getMaster] getName]
    foreach {pattern terms} $::and_terms {
        if {[string match $pattern $master]} {
            return $terms
        }
    }
    return {}
}

proc is_mux {inst} {
    set master [[$inst getMaster] getName]
    foreach pattern $::mux_masters {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Gate list
# ----------------------------------------------------------------------------

# Names are taken as written. A name in the netlist's escaped form, with a
# leading backslash, is tried again without it, as the database keeps it.
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL" && [string index $name 0] eq "\\"} {
        set inst [$::block findInst [string range $name 1 end]]
    }
    return $inst
}

# Each line as {number kind iterm net_name}
set lines {}
set listed {}
set file [open $gate_list]
set number 0
while {[gets $file text] >= 0} {
    incr number
    regsub {(^|\s)#.*$} $text {} text
    set fields [regexp -all -inline {\S+} $text]
    if {![llength $fields]} {
        continue
    }
    if {[llength $fields] != 4} {
        fault "line $number: [llength $fields] fields, wanted kind, instance, pin and net"
        continue
    }
    lassign $fields kind name pin target
    if {$kind ni {spare move}} {
        fault "line $number: kind $kind is neither spare nor move"
        continue
    }

    set inst [find_inst $name]
    if {$inst eq "NULL"} {
        fault "line $number: no instance $name, and the change adds none"
        continue
    }
    if {$kind eq "spare" && ![is_spare $inst]} {
        fault "line $number: $name is not a spare cell, and only move lines change other cells"
        continue
    }
    if {$kind eq "move" && [is_spare $inst]} {
        fault "line $number: $name is a spare cell on a move line"
        continue
    }

    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        fault "line $number: $name ([[$inst getMaster] getName]) has no pin $pin"
        continue
    }
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        fault "line $number: [pin_name $iterm] is a supply pin"
        continue
    }
    if {[dict exists $listed $iterm]} {
        fault "line $number: [pin_name $iterm] is listed twice, first on line [dict get $listed $iterm]"
        continue
    }
    dict set listed $iterm $number

    # The clock tree and the grid are frozen
    set present [$iterm getNet]
    if {$present ne "NULL" && [$present getSigType] ne "SIGNAL"} {
        fault "line $number: [pin_name $iterm] is on [string tolower [$present getSigType]] net [$present getName],\
            which the change keeps as it is"
        continue
    }
    set net [$block findNet $target]
    if {$net eq "NULL" && ![string match $new_prefix* $target]} {
        fault "line $number: no net $target, and a new net must begin with $new_prefix"
        continue
    }
    if {$net ne "NULL" && ([$net getSigType] ne "SIGNAL" || [$net isSpecial])} {
        fault "line $number: $target is a [string tolower [$net getSigType]] net, which the change keeps as it is"
        continue
    }
    lappend lines [list $number $kind $iterm $target]
}
close $file
if {![llength $lines] && ![llength $faults]} {
    fault "$gate_list holds no connection"
}

# ----------------------------------------------------------------------------
# Spares free in the start layout
# ----------------------------------------------------------------------------

# A spare is free while its output is open and every input is on its own
# group's tie net
set spares_named {}
foreach line $lines {
    lassign $line number kind iterm
    set inst [$iterm getInst]
    if {$kind eq "spare" && ![dict exists $spares_named $inst]} {
        dict set spares_named $inst $number
    }
}
dict for {inst number} $spares_named {
    set tie [group_tie_net $inst]
    if {$tie eq "NULL"} {
        fault "line $number: [$inst getName] belongs to no spare group with a tie cell"
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            fault "line $number: spare [$inst getName] is already used, [pin_name $iterm] drives [$net getName]"
        } elseif {[$iterm isInputSignal] && $net ne $tie} {
            fault "line $number: spare [$inst getName] is already used, [pin_name $iterm] is on [net_name $net]"
        }
    }
}
stop_on_faults "in the gate list"

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

# Every signal pin's net before the change
set start_nets {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set start_nets $iterm [net_name [$iterm getNet]]
        }
    }
}

# Spare cells and frozen cells carry a do-not-touch mark, which refuses
# every pin change, so the mark is lifted for the connection alone
proc connect_pin {iterm net} {
    set marked {}
    foreach object [list [$iterm getInst] [$iterm getNet] $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend marked $object
        }
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    foreach object $marked {
        $object setDoNotTouch 1
    }
}

set new_nets   {}
set lost_pin   {}
set gained_pin {}
set made       {}
foreach line $lines {
    lassign $line number kind iterm target
    set net [$block findNet $target]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $target]
        $net setSigType SIGNAL
        dict set new_nets $target $number
    }
    set from [$iterm getNet]
    if {$from eq $net} {
        lappend made [format "line %-4d %-5s %-50s already on %s" $number $kind [pin_name $iterm] $target]
        continue
    }
    if {$from ne "NULL"} {
        dict lappend lost_pin [$from getName] $number
    }
    connect_pin $iterm $net
    dict lappend gained_pin $target $number
    lappend made [format "line %-4d %-5s %-50s %s -> %s" $number $kind [pin_name $iterm] [net_name $from] $target]
}

# ----------------------------------------------------------------------------
# Checks of the edited netlist
# ----------------------------------------------------------------------------

# Unlisted pins keep their nets
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {![dict exists $start_nets $iterm] || [dict exists $listed $iterm]} {
            continue
        }
        set before [dict get $start_nets $iterm]
        set after [net_name [$iterm getNet]]
        if {$before ne $after} {
            fault "unlisted change of [pin_name $iterm] from $before to $after"
        }
    }
}

# Used spares: AND terms and the tie nets left on their inputs
set used  {}
set notes {}
dict for {inst number} $spares_named {
    set output [output_iterm $inst]
    set numbers {}
    foreach iterm [$inst getITerms] {
        if {[dict exists $listed $iterm]} {
            lappend numbers [dict get $listed $iterm]
        }
    }
    set where [line_label $numbers]
    if {[$output getNet] eq "NULL"} {
        fault "$where: spare [$inst getName] has inputs joined but its output [pin_name $output] is open"
        continue
    }
    dict set used $inst [spare_group $inst]

    foreach term [master_terms $inst] {
        set tied {}
        set driven {}
        foreach pin $term {
            set net [[$inst findITerm $pin] getNet]
            if {[is_tie_net $net]} {
                lappend tied $pin
            } else {
                lappend driven "$pin is on [net_name $net]"
            }
        }
        if {[llength $tied] && [llength $driven]} {
            fault "$where: spare [$inst getName] has AND-term input [join $tied {, }] left on tie net\
                [[[$inst findITerm [lindex $tied 0]] getNet] getName] while [join $driven {, }]"
        }
    }

    set tied_inputs {}
    set inputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            incr inputs
            if {[is_tie_net [$iterm getNet]]} {
                lappend tied_inputs [[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $tied_inputs] == $inputs} {
        lappend notes "$where: spare [$inst getName] has every input on a tie net, a constant output"
    } elseif {[llength $tied_inputs] && [is_mux $inst]} {
        lappend notes "$where: mux [$inst getName] has [join $tied_inputs {, }] on a tie net"
    }
}

# One driver on every changed net, and loads on the new ones
set changed [lsort -unique [concat [dict keys $gained_pin] [dict keys $lost_pin]]]
foreach name $changed {
    lassign [net_ends [$block findNet $name]] drivers loads
    set numbers {}
    foreach table [list $gained_pin $lost_pin] {
        if {[dict exists $table $name]} {
            lappend numbers {*}[dict get $table $name]
        }
    }
    set where [line_label $numbers]
    if {[llength $drivers] > 1} {
        fault "$where: net $name has more than one driver, [join $drivers {, }]"
    }
    if {[dict exists $new_nets $name]} {
        if {![llength $drivers]} {
            fault "$where: new net $name has no driver"
        }
        if {![llength $loads]} {
            fault "$where: new net $name has no load"
        }
    } elseif {![llength $drivers] && [llength $loads]} {
        fault "$where: net $name is left with loads and no driver"
    } elseif {![llength $loads] && [dict exists $lost_pin $name]} {
        lappend notes "$where: net $name is left with no load"
    }
}
dict for {inst group} $used {
    set net [[output_iterm $inst] getNet]
    lassign [net_ends $net] drivers loads
    if {![llength $loads] && ![dict exists $new_nets [$net getName]]} {
        fault "[line_label [dict get $gained_pin [$net getName]]]: spare [$inst getName] drives net [$net getName],\
            which has no load"
    }
}
foreach note $notes {
    puts "NOTE $note"
}
stop_on_faults "in the edited netlist"

# ----------------------------------------------------------------------------
# Nets routed whole, and nets that keep their wiring
# ----------------------------------------------------------------------------

set reroute [lsort -unique [concat [dict keys $new_nets] [dict keys $lost_pin]]]
set branch {}
foreach name [dict keys $gained_pin] {
    if {$name ni $reroute} {
        lappend branch $name
    }
}
set branch [lsort $branch]

foreach name $reroute {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

check_placement -verbose

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

file mkdir $out_dir
foreach {name nets} [list reroute $reroute branch $branch] {
    set file [open $out_dir/$name.txt w]
    if {[llength $nets]} {
        puts $file [join $nets \n]
    }
    close $file
}

set log [open $out_dir/edits.rpt w]
puts $log "gate list $gate_list, start $build_dir/final.odb"
puts $log "\nconnections made: [llength $made]"
puts $log [join $made \n]

puts $log "\nnets routed whole: [llength $reroute]"
foreach name $reroute {
    set why [expr {[dict exists $new_nets $name] ? "new" : "lost a pin"}]
    puts $log [format "  %-40s %s" $name $why]
}
puts $log "\nnets that keep their wiring and gain a branch: [llength $branch]"
foreach name $branch {
    puts $log "  $name"
}

puts $log "\nspare cells used: [dict size $used]"
puts $log [format "  %-6s %-28s %-16s %10s %10s" group cell master x_um y_um]
foreach name [lsort -dictionary [lmap inst [dict keys $used] {$inst getName}]] {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts $log [format "  %-6s %-28s %-16s %10.2f %10.2f" [dict get $used $inst] [$inst getName] \
        [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
if {[llength $notes]} {
    puts $log "\nnotes"
    foreach note $notes {
        puts $log "  $note"
    }
}
close $log

write_db $out_dir/edit.odb
write_def $out_dir/edit.def
puts "lane_status: [llength $made] connections, [llength $reroute] nets to route whole, [llength $branch] to branch"
