# ============================================================================
# fast_scope.tcl  150 MHz grade limits on the base layout
# ============================================================================

# The shared ECO procs write their reports to FLOW_ECO, so it is pointed at
# this run's own folder before they are loaded
set scope_dir $::env(FLOW_SCOPE)
set ::env(FLOW_ECO) $scope_dir

source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] read_registers.tcl]

# The final layout with its extracted parasitics, or an earlier stage
# after the tree with placement estimates
set ::clock_tree_built 1
set scope_stage final
if {[info exists ::env(FLOW_SCOPE_STAGE)]} {
    set scope_stage $::env(FLOW_SCOPE_STAGE)
}
open_scenes $scope_stage
if {$scope_stage eq "final"} {
    read_scene_parasitics $build_dir/final
} else {
    estimate_parasitics -placement
}
set eco_macro_rows [macro_rows]

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set period [get_property [get_clocks clk] period]
set setup_near [expr {0.05 * $period}]
set report [open $scope_dir/scope.rpt w]

proc section {title} {
    puts $::report ""
    puts $::report [string repeat = 76]
    puts $::report $title
    puts $::report [string repeat = 76]
}

proc stats {values} {
    if {![llength $values]} {
        return [list 0.0 0.0 0.0]
    }
    list [tcl::mathfunc::min {*}$values] \
        [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] \
        [tcl::mathfunc::max {*}$values]
}

# Instance and module of a pin or port, by the timer's names
proc pin_instance {name} {
    set slash [string last / $name]
    if {$slash < 0} {
        return ""
    }
    string range $name 0 [expr {$slash - 1}]
}

proc module_of {name} {
    set inst [pin_instance $name]
    if {$inst eq ""} {
        return port
    }
    set dot [string last . $inst]
    if {$dot < 0} {
        return top
    }
    string range $inst 0 [expr {$dot - 1}]
}

# Register base name without module, bit and synthesis suffix
proc register_of {name} {
    set inst [pin_instance $name]
    regsub {^.*\.} $inst {} inst
    regsub {\$.*$} $inst {} inst
    regsub -all {\[\d+\]} $inst {} inst
    return $inst
}

# SRAM instances by the timer's names
set sram_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set sram_insts [get_full_name [sta::db_to_sta_inst $inst]] $inst
    }
}
proc is_sram_pin {name} {
    dict exists $::sram_insts [pin_instance $name]
}

# ----------------------------------------------------------------------------
# Path classes
# ----------------------------------------------------------------------------

# The merger's loop state: the fill offset, its per-position copies and
# prefix sums, and the round start and carry
set merger_loop_registers {fill start carry carried fill_position prefix prefix_end eligible prefix_total}

set path_classes {read sram_input reset merger_loop pointer_merge gate_enable port other}
set class_labels {
    read          "a SRAM read data"
    sram_input    "b SRAM inputs"
    reset         "c reset recovery/removal"
    merger_loop   "d merger fill-offset loop"
    pointer_merge "e event buffer to col merge"
    gate_enable   "f clock-gate enables"
    port          "g ports"
    other         "h other"
}

# The first class that applies, from the path's start and end pins
proc path_class {start end role} {
    if {$role in {recovery removal}} {
        return reset
    }
    if {[string first / $start] < 0 || [string first / $end] < 0} {
        return port
    }
    set end_master [get_property [get_cells -of_objects [get_pins $end]] ref_name]
    if {$end_master eq $::clock_gate_master} {
        return gate_enable
    }
    if {[is_sram_pin $end]} {
        return sram_input
    }
    if {[is_sram_pin $start]} {
        return read
    }
    if {[module_of $start] eq "u_frame_merger" && [register_of $start] in $::merger_loop_registers} {
        return merger_loop
    }
    if {[string match *.u_event_buffer [module_of $start]] && [string match *.u_col_merge [module_of $end]]} {
        return pointer_merge
    }
    return other
}

# Worst path of every endpoint in one scene: dict of endpoint to
# {slack class start role}
proc scene_ends {scene min_max} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay $min_max -scene $scene -group_path_count 10000000] {
        set end   [get_full_name [get_property $path_end endpoint]]
        set start [get_full_name [get_property $path_end startpoint]]
        set slack [get_property $path_end slack]
        set role  [$path_end check_role]
        if {[dict exists $ends $end] && [lindex [dict get $ends $end] 0] <= $slack} {
            continue
        }
        dict set ends $end [list $slack [path_class $start $end $role] $start $role]
    }
    return $ends
}

set ends {}
foreach scene [scene_names] {
    foreach min_max {max min} {
        dict set ends $scene $min_max [scene_ends $scene $min_max]
    }
}

# Failing count, near count and worst slack of each class
proc class_summary {ends near} {
    set summary {}
    foreach class $::path_classes {
        dict set summary $class [list 0 0 ""]
    }
    dict for {end entry} $ends {
        lassign $entry slack class
        lassign [dict get $summary $class] fails close worst
        if {$slack < 0} {
            incr fails
        }
        if {$slack < $near} {
            incr close
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        dict set summary $class [list $fails $close $worst]
    }
    return $summary
}

# ----------------------------------------------------------------------------
# Scenes
# ----------------------------------------------------------------------------

set figures [scene_figures]

puts $report [format "%-28s %s" layout $build_dir/final.odb]
puts $report [format "%-28s %s %s" constraints $sdc_file $::env(FLOW_SHIFT_SDC)]
puts $report [format "%-28s %.3f" period_ns $period]

section "Timing by scene"
puts $report [format "%-12s %9s %9s %6s %9s %9s %6s %6s %9s %9s %6s" scene setup_wns setup_tns \
    fails hold_wns hold_tns fails near slew_pins slew_nets worst]
foreach scene [scene_names] {
    set values [dict get $figures $scene]
    set setup_fails 0
    dict for {end entry} [dict get $ends $scene max] {
        incr setup_fails [expr {[lindex $entry 0] < 0}]
    }
    set pins [slew_violators $scene]
    set worst_slew 0.0
    foreach entry $pins {
        set worst_slew [expr {max($worst_slew, [lindex $entry 2])}]
    }
    puts $report [format "%-12s %9.3f %9.3f %6d %9.3f %9.3f %6d %6d %9d %9d %6.3f" $scene \
        [dict get $values setup_wns] [dict get $values setup_tns] $setup_fails \
        [dict get $values hold_wns] [total_negative_slack -min -scene $scene] \
        [dict get $values hold_fails] [dict get $values hold_near] \
        [llength $pins] [dict size [dict get $values slew_nets]] $worst_slew]
}
puts $report ""
puts $report "Hold near: endpoints under [format %.3f $eco_hold_margin] ns. Slew: pins and signal nets over\
    the 0.8 ns limit (clock-path pins over 0.6 ns: [dict get $figures func_slow clock_pins])."
puts $report ""
puts $report "Signal nets over the limit by class"
write_class_table $report $figures
write_net_list $scope_dir/scope_nets.rpt $figures

# ----------------------------------------------------------------------------
# Classes of failing endpoints
# ----------------------------------------------------------------------------

section "Endpoints by class"
foreach {min_max title near} [list max setup $setup_near min hold $eco_hold_margin] {
    puts $report ""
    puts $report "[string totitle $title]: endpoints failing / under [format %.3f $near] ns / worst slack (ns)"
    puts $report [format "%-30s %s" class [join [lmap scene [scene_names] {format %22s $scene}] ""]]
    set summaries {}
    foreach scene [scene_names] {
        dict set summaries $scene [class_summary [dict get $ends $scene $min_max] $near]
    }
    foreach class $path_classes {
        set cells {}
        foreach scene [scene_names] {
            lassign [dict get $summaries $scene $class] fails close worst
            if {$worst eq ""} {
                lappend cells [format %22s -]
            } else {
                lappend cells [format "%6d %6d %8.3f" $fails $close $worst]
            }
        }
        puts $report [format "%-30s %s" [dict get $class_labels $class] [join $cells ""]]
    }
}

# Gain each class needs in the functional mode at the slow corner (setup)
# and over all scenes (hold)
puts $report ""
puts $report [format "%-30s %10s %10s" class setup_gain hold_gain]
foreach class $path_classes {
    set setup_worst [lindex [dict get [class_summary [dict get $ends func_slow max] 0] $class] 2]
    set hold_worst ""
    foreach scene [scene_names] {
        set worst [lindex [dict get [class_summary [dict get $ends $scene min] 0] $class] 2]
        if {$worst ne "" && ($hold_worst eq "" || $worst < $hold_worst)} {
            set hold_worst $worst
        }
    }
    set gains {}
    foreach worst [list $setup_worst $hold_worst] {
        if {$worst eq ""} {
            lappend gains -
        } else {
            lappend gains [format %.3f [expr {max(0.0, -$worst)}]]
        }
    }
    puts $report [format "%-30s %10s %10s" [dict get $class_labels $class] {*}$gains]
}

# Groups of the setup ends at func_slow under the near bound, by start and
# end module
proc module_groups {ends classes near} {
    set groups {}
    dict for {end entry} $ends {
        lassign $entry slack class start
        if {$class ni $classes || $slack >= $near} {
            continue
        }
        set key "[module_of $start].[register_of $start] -> [module_of $end].[register_of $end]"
        if {![dict exists $groups $key]} {
            dict set groups $key [list 0 0 $slack $class]
        }
        lassign [dict get $groups $key] fails close worst
        dict set groups $key [list [expr {$fails + ($slack < 0)}] [incr close] [expr {min($worst, $slack)}] $class]
    }
    lsort -real -index {1 2} -stride 2 $groups
}

puts $report ""
puts $report "Setup at func_slow under [format %.3f $setup_near] ns by start and end register"
puts $report [format "%-3s %6s %6s %8s  %s" class fails under worst "start -> end"]
foreach {key entry} [module_groups [dict get $ends func_slow max] $path_classes $setup_near] {
    lassign $entry fails close worst class
    puts $report [format "%-3s %6d %6d %8.3f  %s" [lindex [dict get $class_labels $class] 0] $fails $close $worst $key]
}

# ----------------------------------------------------------------------------
# SRAM read registers
# ----------------------------------------------------------------------------

# Registers of the design, macros left out
set registers {}
foreach cell [all_registers -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![[$inst getMaster] isBlock]} {
        dict set registers $inst 1
    }
}

# Registers whose D pin one SRAM output reaches through cells
proc pin_readers {iterm registers} {
    set queue [list [$iterm getNet]]
    set seen {}
    set found {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set inst [$load getInst]
            if {[dict exists $registers $inst]} {
                if {[[$load getMTerm] getName] eq "D"} {
                    dict set found $inst 1
                }
                continue
            }
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    dict keys $found
}

# Band of a point: below row B, row B, middle channel, row A or above it.
# Row A is one height; row B's macros may stand at two, and a point takes
# the extent of the row B macro nearest to it in x.
set row_a {}
set row_b_macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        lappend row_b_macros [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    } else {
        set row_a [list [$box yMin] [$box yMax]]
    }
}
if {[llength $row_b_macros] != 4 || $row_a eq ""} {
    error "scope: [llength $row_b_macros] macros in row B, the floorplan has four, and row A"
}
proc band_of {x y} {
    set best ""
    foreach macro $::row_b_macros {
        lassign $macro x0 x1 y0 y1
        set distance [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set b_low $y0
            set b_high $y1
        }
    }
    lassign $::row_a a_low a_high
    if {$y < $b_low} {
        return below_b
    } elseif {$y <= $b_high} {
        return row_b
    } elseif {$y < $a_low} {
        return middle
    } elseif {$y <= $a_high} {
        return row_a
    }
    return above_a
}
set bands {middle below_b row_b row_a above_a}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

section "SRAM read registers"
puts $report "Distance from each read register to the data pin that drives it (um, Manhattan),"
puts $report "and the register's band. Setup slack of the read paths at func_slow (ns)."
puts $report ""
puts $report [format "%-4s %-20s %4s %7s %7s %7s %6s %6s %6s %6s %6s %6s %8s" lane macro regs min mean max \
    middle below_b row_b row_a above_a fails worst]

set lanes [lane_registers]
set read_ends [dict create]
dict for {end entry} [dict get $ends func_slow max] {
    if {[lindex $entry 1] eq "read"} {
        dict set read_ends [pin_instance $end] [lindex $entry 0]
    }
}
dict for {lane found} $lanes {
    set lane_distances {}
    set lane_bands {}
    set lane_slacks {}
    foreach macro [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $found macros]] {
        set distance {}
        foreach iterm [$macro getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            lassign [$iterm getAvgXY] ok pin_x pin_y
            foreach inst [pin_readers $iterm $registers] {
                lassign [inst_center $inst] x y
                set length [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
                if {![dict exists $distance $inst] || $length < [dict get $distance $inst]} {
                    dict set distance $inst $length
                }
            }
        }
        set band_counts {}
        foreach band $bands {
            dict set band_counts $band 0
        }
        set slacks {}
        dict for {inst length} $distance {
            dict incr band_counts [band_of {*}[inst_center $inst]]
            set name [get_full_name [sta::db_to_sta_inst $inst]]
            if {[dict exists $read_ends $name]} {
                lappend slacks [dict get $read_ends $name]
            }
        }
        lassign [stats [dict values $distance]] low mean high
        set fails [llength [lmap slack $slacks {expr {$slack < 0 ? 1 : [continue]}}]]
        regexp {u_sram_(\w+)} [$macro getName] -> kind
        regexp {_(\d+x\d+)_} [[$macro getMaster] getName] -> size
        puts $report [format "%-4s %-20s %4d %7.1f %7.1f %7.1f %6d %6d %6d %6d %6d %6d %8.3f" $lane \
            "$kind $size" [dict size $distance] $low $mean $high \
            {*}[lmap band $bands {dict get $band_counts $band}] $fails [lindex [stats $slacks] 0]]
        lappend lane_distances {*}[dict values $distance]
        lappend lane_slacks {*}$slacks
        dict for {band count} $band_counts {
            dict incr lane_bands $band $count
        }
    }
    lassign [stats $lane_distances] low mean high
    set fails [llength [lmap slack $lane_slacks {expr {$slack < 0 ? 1 : [continue]}}]]
    puts $report [format "%-4s %-20s %4d %7.1f %7.1f %7.1f %6d %6d %6d %6d %6d %6d %8.3f" $lane lane \
        [llength $lane_distances] $low $mean $high \
        {*}[lmap band $bands {dict get $lane_bands $band}] $fails [lindex [stats $lane_slacks] 0]]
}

# ----------------------------------------------------------------------------
# SRAM inputs
# ----------------------------------------------------------------------------

proc sram_pin_kind {name} {
    regexp {/A_([A-Z]+)} $name -> kind
    if {$kind in {MEN REN WEN}} {
        return enable
    }
    string tolower $kind
}
set sram_kinds {addr din enable}

# Worst slack of the SRAM inputs of one kind, or of the read paths
proc class_worst {scene min_max class {kind ""}} {
    set worst ""
    dict for {end entry} [dict get $::ends $scene $min_max] {
        lassign $entry slack found
        if {$found ne $class || ($kind ne "" && [sram_pin_kind $end] ne $kind)} {
            continue
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

section "SRAM inputs"
set macro_lead 0.300
puts $report "Worst slack (ns) of the SRAM inputs by kind and of the read paths. The last two"
puts $report "columns are the same with the macro clocks [format %.3f $macro_lead] ns earlier than now, taken as a"
puts $report "plain shift: input setup loses it, input hold and the read paths gain it."
puts $report ""
puts $report [format "%-10s %-8s %-12s %9s %9s %9s %9s" kind check scene now earlier fails under]
foreach kind [concat $sram_kinds read] {
    foreach {min_max check} {max setup min hold} {
        foreach scene [scene_names] {
            if {$kind eq "read" && $min_max eq "min"} {
                continue
            }
            if {$kind eq "read"} {
                set worst [class_worst $scene max read]
                set shift $macro_lead
            } else {
                set worst [class_worst $scene $min_max sram_input $kind]
                set shift [expr {$min_max eq "max" ? -$macro_lead : $macro_lead}]
            }
            set fails 0
            set close 0
            set near [expr {$min_max eq "max" ? $setup_near : $eco_hold_margin}]
            dict for {end entry} [dict get $ends $scene $min_max] {
                lassign $entry slack class
                if {($kind eq "read" && $class eq "read")
                    || ($kind ne "read" && $class eq "sram_input" && [sram_pin_kind $end] eq $kind)} {
                    incr fails [expr {$slack < 0}]
                    incr close [expr {$slack < $near}]
                }
            }
            puts $report [format "%-10s %-8s %-12s %9.3f %9.3f %9d %9d" $kind $check $scene \
                $worst [expr {$worst + $shift}] $fails $close]
        }
    }
}

# ----------------------------------------------------------------------------
# Reset distribution
# ----------------------------------------------------------------------------

# Arrival of a rising edge at a pin in one scene, early and late, from the
# clock that launches it
proc rise_arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
    if {![regexp {\((\S+) \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> clock early late]
        && ![regexp {\((\S+) v\) r (-?[\d.]+):(-?[\d.]+)} $text -> clock early late]} {
        return {}
    }
    list $clock $early $late
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Sinks of a synchronizer's output through every cell up to the registers:
# dict of sink pin to {cells longest_run}, where a run is a chain of cells
# that each drive one pin, and the cells passed
proc reset_tree {register} {
    set queue [list [lindex [output_nets $register] 0] 0 0 0]
    set sinks {}
    set cells {}
    while {[llength $queue]} {
        set queue [lassign $queue net depth run longest]
        foreach iterm [input_loads $net] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock]} {
                if {[[$iterm getMTerm] getName] eq "RESET_B"} {
                    dict set sinks $iterm [list $depth $longest]
                }
                continue
            }
            dict set cells $inst [$master getName]
            foreach next [output_nets $inst] {
                if {[llength [input_loads $next]] == 1} {
                    set next_run [expr {$run + 1}]
                } else {
                    set next_run 0
                }
                lappend queue $next [expr {$depth + 1}] $next_run [expr {max($longest, $next_run)}]
            }
        }
    }
    list $sinks $cells
}

section "Reset distribution"
foreach synchronizer $synchronizer_insts {
    # Output register: the stage of the synchronizer whose tree reaches the
    # reset pins
    set best {}
    foreach inst [$block getInsts] {
        if {![string match $synchronizer.* [$inst getName]] || ![[$inst getMaster] isSequential]} {
            continue
        }
        lassign [reset_tree $inst] sinks cells
        if {![llength $best] || [dict size $sinks] > [dict size [lindex $best 1]]} {
            set best [list $inst $sinks $cells]
        }
    }
    lassign $best register sinks cells
    set masters {}
    dict for {inst master} $cells {
        dict incr masters $master
    }
    set depths [lmap entry [dict values $sinks] {lindex $entry 0}]
    set runs   [lmap entry [dict values $sinks] {lindex $entry 1}]
    set output [get_pins -of_objects [sta::db_to_sta_inst $register] -filter "direction == output"]

    puts $report ""
    puts $report [format "%-28s %s" synchronizer [get_full_name [sta::db_to_sta_inst $register]]]
    puts $report [format "%-28s %d" reset_pins [dict size $sinks]]
    puts $report [format "%-28s %d" cells_in_tree [dict size $cells]]
    puts $report [format "%-28s %s" cell_masters [lsort -stride 2 $masters]]
    puts $report [format "%-28s %d to %d" cells_to_pin [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
    puts $report [format "%-28s %d" longest_single_fanout_run [tcl::mathfunc::max {*}$runs]]

    # Release edge at the reset pins by region, per scene in the functional
    # mode, where the synchronizer is in the path
    foreach scene {func_slow func_fast} {
        lassign [rise_arrival $output $scene] clock q_early q_late
        set late_all {}
        set regions {}
        dict for {iterm entry} $sinks {
            set pin [sta::db_to_sta_pin $iterm]
            lassign [rise_arrival $pin $scene] clock early late
            if {$late eq ""} {
                continue
            }
            lappend late_all $late
            set name [get_full_name $pin]
            set region [module_of $name]
            regsub {\.u_lane} $region {} region
            if {![dict exists $regions $region]} {
                dict set regions $region [list 0 {} {} {}]
            }
            lassign [dict get $regions $region] count lates earlies depth
            dict set regions $region [list [incr count] [lappend lates $late] [lappend earlies $early] \
                [lappend depth [lindex $entry 0]]]
        }
        lassign [stats $late_all] low mean high
        puts $report [format "%-28s output %.3f, pins %.3f / %.3f / %.3f (min/mean/max, late), tree %.3f" \
            "release_$scene" $q_late $low $mean $high [expr {$high - $q_late}]]
        if {$scene eq "func_slow"} {
            puts $report [format "  %-36s %6s %8s %8s %8s %6s" region pins early_min late_mean late_max cells]
            foreach region [lsort [dict keys $regions]] {
                lassign [dict get $regions $region] count lates earlies depth
                puts $report [format "  %-36s %6d %8.3f %8.3f %8.3f %6d" $region $count \
                    [tcl::mathfunc::min {*}$earlies] [lindex [stats $lates] 1] [lindex [stats $lates] 2] \
                    [tcl::mathfunc::max {*}$depth]]
            }
        }
    }
}
puts $report ""
puts $report "Recovery and removal slack of all reset pins (ns)"
foreach scene [scene_names] {
    set recovery [class_worst $scene max reset]
    set removal  [class_worst $scene min reset]
    puts $report [format "%-12s recovery %8.3f  removal %8.3f" $scene $recovery $removal]
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Registers whose outputs reach the inputs of an instance through cells,
# stopping at registers, ports and tie cells
proc input_registers {target registers} {
    set queue {}
    foreach iterm [$target getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK" && [$iterm getNet] ne "NULL"} {
            lappend queue [$iterm getNet]
        }
    }
    set seen {}
    set found {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[dict exists $registers $inst]} {
                dict set found $inst 1
                continue
            }
            if {[[$inst getMaster] isBlock] || [dict exists $::tie_cells [[$inst getMaster] getName]]} {
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend queue [$input getNet]
                }
            }
        }
    }
    dict keys $found
}

proc clock_pin_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            return [sta::db_to_sta_pin $iterm]
        }
    }
    foreach pin [get_pins -of_objects [sta::db_to_sta_inst $inst]] {
        if {[get_property $pin is_register_clock]} {
            return $pin
        }
    }
    return ""
}

# Clock latency of each register, midway between early and late so that
# the derates do not count as skew, as the clock-tree check takes it
proc latencies {insts scene} {
    set found {}
    foreach inst $insts {
        set pin [clock_pin_of $inst]
        if {$pin eq ""} {
            continue
        }
        lassign [rise_arrival $pin $scene] clock early late
        if {$late ne ""} {
            dict set found $inst [list $clock $early $late [expr {($early + $late) / 2.0}]]
        }
    }
    return $found
}

section "Clock tree"
puts $report "Latency at the register and SRAM clock pins (ns): least early, mean of the midway"
puts $report "values, greatest late. Skew is the spread of the midway values."
set clocked {}
foreach inst [dict keys $registers] {
    if {[[$inst getMaster] getName] ne $clock_gate_master} {
        lappend clocked $inst
    }
}
set scene_latencies {}
foreach scene [scene_names] {
    dict set scene_latencies $scene [latencies $clocked $scene]
    dict set scene_latencies ${scene}_sram [latencies [dict values $sram_insts] $scene]
}
puts $report ""
puts $report [format "%-12s %-10s %6s %8s %8s %8s %8s" scene sinks count early mean late skew]
foreach scene [scene_names] {
    foreach {label key} [list registers $scene srams ${scene}_sram] {
        set by_clock {}
        dict for {inst entry} [dict get $scene_latencies $key] {
            dict lappend by_clock [lindex $entry 0] $entry
        }
        dict for {clock entries} $by_clock {
            set middles [lmap entry $entries {lindex $entry 3}]
            puts $report [format "%-12s %-10s %6d %8.3f %8.3f %8.3f %8.3f" $scene "$label $clock" [llength $entries] \
                [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 1}]] [lindex [stats $middles] 1] \
                [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 2}]] \
                [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]]
        }
    }
}

# Each SRAM's clock against the registers that feed it and read it
proc middle_latencies {scene insts} {
    set values {}
    foreach inst $insts {
        if {[dict exists $::scene_latencies $scene $inst]} {
            lappend values [lindex [dict get $::scene_latencies $scene $inst] 3]
        }
    }
    return $values
}

puts $report ""
puts $report "SRAM clock lead over its own registers (ns, midway latencies): mean register latency"
puts $report "less the SRAM's. Input registers feed address, data and enables."
puts $report [format "%-40s %-10s %8s %8s %6s %8s %6s %8s" macro scene sram inputs count lead reads lead]
foreach name [lsort [dict keys $sram_insts]] {
    set macro [dict get $sram_insts $name]
    set inputs [input_registers $macro $registers]
    set reads {}
    foreach iterm [$macro getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend reads {*}[pin_readers $iterm $registers]
        }
    }
    set reads [lsort -unique $reads]
    foreach scene {func_slow func_fast} {
        set sram [lindex [dict get $scene_latencies ${scene}_sram $macro] 3]
        set input_mean [lindex [stats [middle_latencies $scene $inputs]] 1]
        set read_mean  [lindex [stats [middle_latencies $scene $reads]] 1]
        regsub {^g_lane\[(\d+)\]\.u_lane\.u_event_buffer\.} $name {lane \1 } label
        puts $report [format "%-40s %-10s %8.3f %8.3f %6d %8.3f %6d %8.3f" $label $scene $sram $input_mean \
            [llength $inputs] [expr {$input_mean - $sram}] [llength $reads] [expr {$read_mean - $sram}]]
    }
}

# ----------------------------------------------------------------------------
# Hold cells
# ----------------------------------------------------------------------------

# Delay cells whatever their name, and buffers that hold repair named, as
# the flow's figures count them
proc is_hold_cell {name master} {
    expr {[string match sg13g2_dlygate* $master]
        || ([string match hold* $name] && [string match sg13g2_buf_* $master])}
}

proc is_repeater {master} {
    expr {[string match $::buffer_pattern $master] || [string match $::inverter_pattern $master]
        || [string match sg13g2_dlygate* $master]}
}

# Hold cells of an earlier stage, read from its DEF
proc def_hold_cells {path} {
    set file [open $path]
    set found {}
    set inside 0
    while {[gets $file line] >= 0} {
        if {[string match "COMPONENTS *" $line]} {
            set inside 1
        } elseif {[string match "END COMPONENTS*" $line]} {
            break
        } elseif {$inside && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]
                  && [is_hold_cell $name $master]} {
            dict set found $name 1
        }
    }
    close $file
    if {!$inside} {
        error "scope: $path holds no components"
    }
    return $found
}

set stage_cells {}
foreach stage {cts global_route detail_route} {
    dict set stage_cells $stage [def_hold_cells $build_dir/$stage.def]
}

# Every hold cell with the stage in which it became one and the class of
# the worst early path through it, over all scenes
set hold_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![is_hold_cell $name $master]} {
        continue
    }
    set stage final
    foreach candidate {detail_route global_route cts} {
        if {[dict exists $stage_cells $candidate $name]} {
            set stage $candidate
        }
    }
    set output [get_pins -of_objects [sta::db_to_sta_inst $inst] -filter "direction == output"]
    set worst ""
    foreach scene [scene_names] {
        foreach path_end [find_timing_paths -path_delay min -scene $scene -through $output] {
            if {$worst eq "" || [get_property $path_end slack] < [lindex $worst 0]} {
                set worst [list [get_property $path_end slack] \
                    [get_full_name [get_property $path_end startpoint]] \
                    [get_full_name [get_property $path_end endpoint]] [$path_end check_role] $scene]
            }
        }
    }
    lassign $worst slack start end role scene
    if {[string match hold* $name]} {
        set kind "hold repair"
    } else {
        regsub {\d+$} $name {} kind
        set kind "resized $kind"
    }
    dict set hold_cells $inst [list $name $master $kind $stage $slack $start $end \
        [path_class $start $end $role] $scene]
}

section "Hold cells"
puts $report [format "%-28s %d" hold_cells [dict size $hold_cells]]
foreach stage {cts global_route detail_route final} {
    puts $report [format "%-28s %d" "from_stage_$stage" \
        [llength [lmap entry [dict values $hold_cells] {expr {[lindex $entry 3] eq $stage ? 1 : [continue]}}]]]
}
puts $report ""
puts $report "Hold cells by name and master"
set counts {}
foreach entry [dict values $hold_cells] {
    dict incr counts "[lindex $entry 2] [lindex $entry 1]"
}
foreach key [lsort [dict keys $counts]] {
    puts $report [format "  %-44s %6d" $key [dict get $counts $key]]
}

puts $report ""
puts $report "Hold cells by the class of the worst early path through them, and stage"
puts $report [format "  %-30s %6s %6s %6s %6s %6s %8s" class cells cts groute droute final worst]
foreach class $path_classes {
    set entries [lmap entry [dict values $hold_cells] {expr {[lindex $entry 7] eq $class ? $entry : [continue]}}]
    if {![llength $entries]} {
        continue
    }
    puts $report [format "  %-30s %6d %6d %6d %6d %6d %8.3f" [dict get $class_labels $class] [llength $entries] \
        {*}[lmap stage {cts global_route detail_route final} {
            llength [lmap entry $entries {expr {[lindex $entry 3] eq $stage ? 1 : [continue]}}]
        }] [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 4}]]]
}

puts $report ""
puts $report "Hold cells by start and end register of the path they pad"
set groups {}
foreach entry [dict values $hold_cells] {
    lassign $entry name master kind stage slack start end class
    if {[string first / $start] < 0} {
        regsub -all {\[\d+\]} $start {} from
    } else {
        set from "[module_of $start].[register_of $start]"
    }
    if {[string first / $end] < 0} {
        regsub -all {\[\d+\]} $end {} to
    } else {
        set to "[module_of $end].[register_of $end]"
        if {[is_sram_pin $end]} {
            append to "/[sram_pin_kind $end]"
        }
    }
    regsub -all {g_lane\[\d+\]\.u_lane\.} "$from -> $to" {lane.} key
    if {![dict exists $groups $key]} {
        dict set groups $key [list 0 {}]
    }
    lassign [dict get $groups $key] count padded
    dict set padded $end 1
    dict set groups $key [list [incr count] $padded]
}
puts $report [format "  %6s %9s  %s" cells endpoints "start -> end"]
foreach {key entry} [lsort -integer -decreasing -index {1 0} -stride 2 $groups] {
    lassign $entry count padded
    puts $report [format "  %6d %9d  %s" $count [dict size $padded] $key]
}

# Hold cells in front of each SRAM input, counted back through repeaters
# to the first other cell
puts $report ""
puts $report "SRAM inputs by the number of hold cells in the repeater chain before them"
set chains {}
set direct 0
dict for {sram_name macro} $sram_insts {
    foreach iterm [$macro getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        set length 0
        set tied 0
        set first 1
        while {$net ne "NULL" && ![llength [$net getBTerms]]} {
            set driver ""
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} {
                    set driver [$candidate getInst]
                }
            }
            if {$driver eq ""} {
                break
            }
            set master [[$driver getMaster] getName]
            if {[dict exists $tie_cells $master]} {
                set tied 1
                break
            }
            if {![is_repeater $master]} {
                break
            }
            if {[is_hold_cell [$driver getName] $master]} {
                incr length
                incr direct $first
            }
            set first 0
            set net "NULL"
            foreach input [$driver getITerms] {
                if {[$input isInputSignal]} {
                    set net [$input getNet]
                }
            }
        }
        if {$tied} {
            continue
        }
        dict incr chains "[sram_pin_kind /[[$iterm getMTerm] getName]] [expr {min($length, 3)}]"
    }
}
puts $report [format "  %-8s %8s %8s %8s %8s" kind none one two "three+"]
foreach kind $sram_kinds {
    puts $report [format "  %-8s %8d %8d %8d %8d" $kind \
        {*}[lmap length {0 1 2 3} {expr {[dict exists $chains "$kind $length"] ? [dict get $chains "$kind $length"] : 0}}]]
}
puts $report [format "  %-28s %d" hold_cells_on_sram_pins $direct]

# Capture registers of the port paths against the register that the port
# budgets count from, at the fast corner where hold is tightest
puts $report ""
puts $report "Clock latency of the registers that capture column-bus inputs, against the mean"
puts $report "register latency from which the port budgets count (ns, midway values)"
puts $report [format "  %-10s %-30s %6s %8s %8s %8s" scene registers count min mean max]
foreach scene {func_slow func_fast} {
    set capture {}
    dict for {end entry} [dict get $ends $scene min] {
        if {[string match col*_data* [lindex $entry 2]] && [string first / $end] >= 0} {
            set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $end]]]
            if {[dict exists $scene_latencies $scene $inst]} {
                dict lappend capture [module_of $end] [lindex [dict get $scene_latencies $scene $inst] 3]
            }
        }
    }
    set all [middle_latencies $scene $clocked]
    puts $report [format "  %-10s %-30s %6d %8.3f %8.3f %8.3f" $scene all [llength $all] {*}[stats $all]]
    foreach module [lsort [dict keys $capture]] {
        set values [dict get $capture $module]
        puts $report [format "  %-10s %-30s %6d %8.3f %8.3f %8.3f" $scene $module [llength $values] {*}[stats $values]]
    }
}

# ----------------------------------------------------------------------------
# Lane enable fan-out
# ----------------------------------------------------------------------------

section "Lane enable fan-out"
set enable_cells [get_cells -quiet {u_axi_regs.lane_enable*}]
if {[llength $enable_cells] != 4} {
    error "scope: [llength $enable_cells] lane enable registers, expected 4"
}
puts $report "Worst slack of the paths from the four LANE_EN bits to the lanes, by scene (ns)."
foreach scene [scene_names] {
    set line [format "  %-12s" $scene]
    foreach min_max {max min} {
        set path_ends [find_timing_paths -path_delay $min_max -scene $scene -from $enable_cells \
            -group_path_count 1000 -endpoint_path_count 1]
        set slacks [lmap path_end $path_ends {get_property $path_end slack}]
        set worst [expr {[llength $slacks] ? [format %.3f [tcl::mathfunc::min {*}$slacks]] : "none"}]
        append line [format "  %s %7s over %3d ends" [expr {$min_max eq "max" ? "setup" : "hold"}] $worst [llength $slacks]]
    }
    puts $report $line
}

# ----------------------------------------------------------------------------
# Encoder stage to the packers
# ----------------------------------------------------------------------------

# In the compact floorplan these paths cross row B, from the middle channel
# to the bottom band, through the code choice and the field join
section "Encoder stage to the packers"
set stage_cells [get_cells -quiet {g_lane*.u_lane.u_hit_encoder.stage_*}]
if {![llength $stage_cells]} {
    error "scope: no first-stage registers of the encoders"
}
puts $report "Worst slack of the paths from the [llength $stage_cells] first-stage registers, by scene (ns)."
foreach scene [scene_names] {
    set line [format "  %-12s" $scene]
    foreach min_max {max min} {
        set path_ends [find_timing_paths -path_delay $min_max -scene $scene -from $stage_cells \
            -group_path_count 100000 -endpoint_path_count 1]
        set slacks [lmap path_end $path_ends {get_property $path_end slack}]
        set worst [expr {[llength $slacks] ? [format %.3f [tcl::mathfunc::min {*}$slacks]] : "none"}]
        append line [format "  %s %7s over %4d ends" [expr {$min_max eq "max" ? "setup" : "hold"}] $worst [llength $slacks]]
    }
    puts $report $line
}

# ----------------------------------------------------------------------------
# Worst setup paths
# ----------------------------------------------------------------------------

set paths [lrange [lsort -real -index 0 [lmap path_end \
    [find_timing_paths -path_delay max -scene func_slow -group_path_count 10 -endpoint_path_count 1] \
    {list [get_property $path_end slack] $path_end}]] 0 9]

set file [open $scope_dir/scope_setup.rpt w]
puts $file "Ten worst setup paths, func_slow, clk at [format %.3f $period] ns (ns). Launch and capture are"
puts $file "clock latencies (late and early), setup the library's setup time. The three"
puts $file "largest stages follow, each as its net and cell delay up to the driver's output."
set rank 0
foreach entry $paths {
    lassign $entry slack path_end
    set points [get_property $path_end points]
    set start_time [get_property [lindex $points 0] arrival]
    set arrival [get_property [lindex $points end] arrival]
    set start_pin [get_property $path_end startpoint]
    # A path from a port or from a cell without a clock pin has no launch
    # latency of its own
    set launch 0.0
    set start_cell [get_cells -quiet -of_objects $start_pin]
    if {$start_cell ne ""} {
        set start_inst [sta::sta_to_db_inst $start_cell]
        if {$start_inst ne "NULL" && $start_inst ne ""} {
            set clock_pin [clock_pin_of $start_inst]
            if {$clock_pin ne ""} {
                set launch [lindex [rise_arrival $clock_pin func_slow] 2]
            }
        }
    }
    if {$launch eq ""} {
        set launch 0.0
    }
    set stages {}
    set previous $start_time
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set time [get_property $point arrival]
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} {
            set previous $time
            continue
        }
        lappend stages [list [expr {$time - $previous}] [get_full_name $cell] [get_property $cell ref_name] \
            [format %.3f [get_property $pin slew_max]]]
        set previous $time
    }
    puts $file ""
    set start [get_full_name [get_property $path_end startpoint]]
    set end   [get_full_name [get_property $path_end endpoint]]
    set class [path_class $start $end [$path_end check_role]]
    puts $file [format "%2d  slack %.3f  class %s" [incr rank] $slack [dict get $class_labels $class]]
    puts $file "    from $start"
    puts $file "    to   $end"
    puts $file [format "    launch %.3f  clock to output %.3f  data %.3f  capture %.3f  setup %.3f  stages %d" \
        $launch [expr {$start_time - $launch}] [expr {$arrival - $start_time}] \
        [expr {[$path_end target_clk_delay] * 1e9}] [expr {[$path_end margin] * 1e9}] [llength $stages]]
    foreach stage [lrange [lsort -real -decreasing -index 0 $stages] 0 2] {
        lassign $stage delay cell master slew
        puts $file [format "    %.3f  %s (%s), slew %s" $delay $cell $master $slew]
    }
}
puts $file ""
close $file
report_checks -path_delay max -scenes func_slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 >> $scope_dir/scope_setup.rpt

close $report
set file [open $scope_dir/scope.rpt]
puts [read $file]
close $file
