# ============================================================================
# gate_banks.tcl  Clock gates against the registers they clock
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(FLOW_GATE_DEF)

set block [ord::get_db_block]
set report [open $::env(FLOW_GATE_REPORT) w]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Buffers and registers below one gate, walked through the buffers
proc subtree {gate} {
    set buffers 0
    set sinks {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match $::buffer_pattern [[$inst getMaster] getName]]} {
                incr buffers
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } else {
                lappend sinks $inst
            }
        }
    }
    list $buffers $sinks
}

# One line a gate, then the worst of each bank class
puts $report [format "%-60s %6s %6s %9s %9s" gate buffers sinks "to bank" spread]
set classes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_master} {
        continue
    }
    lassign [subtree $inst] buffers sinks
    if {![llength $sinks]} {
        error "gate banks: [$inst getName] clocks no register"
    }
    set xs {}
    set ys {}
    foreach sink $sinks {
        lassign [center $sink] x y
        lappend xs $x
        lappend ys $y
    }
    set mean_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set mean_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lassign [center $inst] gate_x gate_y
    set dbu [$block getDbUnitsPerMicron]
    set distance [expr {(abs($gate_x - $mean_x) + abs($gate_y - $mean_y)) / $dbu}]
    set spread [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    set name [string map {\\ {}} [$inst getName]]
    puts $report [format "%-60s %6d %6d %9.1f %9.1f" $name $buffers [llength $sinks] $distance $spread]

    regsub -all {\[\d+\]} $name {[]} class
    if {![dict exists $classes $class]} {
        dict set classes $class {0 0 0.0 0.0}
    }
    lassign [dict get $classes $class] count sink_count worst_distance worst_spread
    dict set classes $class [list [incr count] [expr {$sink_count + [llength $sinks]}] \
        [expr {max($worst_distance, $distance)}] [expr {max($worst_spread, $spread)}]]
}

puts $report ""
puts $report [format "%-60s %6s %6s %9s %9s" class gates sinks "worst to" "worst"]
dict for {class values} $classes {
    lassign $values count sink_count worst_distance worst_spread
    puts $report [format "%-60s %6d %6d %9.1f %9.1f" $class $count $sink_count $worst_distance $worst_spread]
}
close $report
