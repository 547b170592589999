# ============================================================================
# tree_reference.tcl  Port budget references as the flow reads them after the tree
# ============================================================================
#
# Report, not a check. After the clock tree the flow reads the mode
# constraints again, and each port budget takes as reference the register
# nearest the mean clock arrival over every scene that knows the clock, so
# that a register that the clock reaches in one mode alone can be chosen
# for the other mode's ports.
# This script opens the database saved after the tree, repeats that second
# reading as the revision's settings make it, and writes for each mode and
# clock the register chosen and its clock arrival against the mean of the
# mode's registers, at both corners.

source [file join [file dirname [info script]] scenes.tcl]

open_scenes cts

# The tree builder leaves the clocks of every mode propagated, in the
# scenes of both modes, before the flow reads the constraints again
foreach mode [dict keys $::mode_sdcs] {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func

set ::clock_tree_built 1
if {$tree_constraints_alone} {
    set_mode shift
    delete_clock [all_clocks]
    set_mode func
}

# The second reading, one mode after the other in the flow's order. The
# sign-off library's at_mean_arrival, which the constraints call, keeps no
# record of its choice, so it is asked again in each mode right after that
# mode is read, when the scenes' clocks are as the constraints met them.
set references {}
dict for {mode sdc} $::mode_sdcs {
    read_sdc -mode $mode $sdc
    set_mode $mode
    foreach clock [all_clocks] {
        set name [get_property $clock name]
        set words [at_mean_arrival $name]
        set at [lsearch -exact $words -reference_pin]
        if {$at < 0} {
            error "tree reference: no reference pin for $name in mode $mode: $words"
        }
        dict set references $mode $name [get_full_name [lindex $words $at+1]]
    }
}
set_mode shift
unset_case_analysis [get_ports $::test_ports]
set_mode func
if {![dict size $references]} {
    error "tree reference: no port budget reference was chosen in any mode"
}

# Clock arrival of a pin in one scene, midway between early and late
proc midway_arrival {pin scene} {
    sta::redirect_string_begin
    report_arrival -scene $scene -digits 4 $pin
    set text [sta::redirect_string_end]
    if {![regexp {\(\S+ [v^]\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

set report [open $build_dir/tree_reference.rpt w]
puts $report "tree reference: revision $::env(FLOW_REVISION), database cts.odb"
puts $report "tree reference: shift clock taken off before the reading: $tree_constraints_alone"
dict for {mode clocks} $references {
    set_mode $mode
    # Register clock pins of each clock in this mode, macros left out
    set sinks {}
    foreach pin [sta::all_registers -clock_pins] {
        set master [[ord::get_db] findMaster [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]]
        if {[$master isBlock]} {
            continue
        }
        foreach clock [get_property $pin clocks] {
            dict lappend sinks [get_property $clock name] $pin
        }
    }
    dict for {clock name} $clocks {
        set pin [get_pins $name]
        set reached [expr {[dict exists $sinks $clock] && $pin in [dict get $sinks $clock]}]
        set line [format "%-6s %-8s %-60s reached %s" $mode $clock $name [expr {$reached ? "yes" : "no"}]]
        foreach scene [list ${mode}_slow ${mode}_fast] {
            set own [midway_arrival $pin $scene]
            set values {}
            if {[dict exists $sinks $clock]} {
                foreach sink [dict get $sinks $clock] {
                    set value [midway_arrival $sink $scene]
                    if {$value ne ""} {
                        lappend values $value
                    }
                }
            }
            if {![llength $values]} {
                error "tree reference: no clock arrival of $clock at any register in $scene"
            }
            set total 0.0
            foreach value $values {
                set total [expr {$total + $value}]
            }
            set mean [expr {$total / [llength $values]}]
            set min [tcl::mathfunc::min {*}$values]
            set max [tcl::mathfunc::max {*}$values]
            if {$own eq ""} {
                append line [format "  %s: reference untimed, registers %d, mean %.3f ns (%.3f..%.3f)" \
                    $scene [llength $values] $mean $min $max]
            } else {
                append line [format "  %s: reference %.3f ns, registers %d, mean %.3f ns (%.3f..%.3f), off %+.3f ns" \
                    $scene $own [llength $values] $mean $min $max [expr {$own - $mean}]]
            }
        }
        puts $report $line
    }
}
set_mode func
close $report
puts "tree reference: wrote $build_dir/tree_reference.rpt"
