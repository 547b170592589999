# ============================================================================
# check_clock_tree.tcl  Clock-tree slew and skew on the final layout
# ============================================================================
#
# Run as a script of the layout tool, with CHECK_CLOCK_DEF
# naming the layout, CHECK_CLOCK_OUT a folder for the parasitics and scene
# results, CHECK_CLOCK_MODES pairs of mode and SDC file, and
# CHECK_CLOCK_SLEW_LIMIT and CHECK_CLOCK_SKEW_LIMIT in ns, and
# CHECK_CLOCK_LEAD, where set, the window of the SRAM clock lead. The run with
# CHECK_CLOCK_SCENE set times one mode at one corner and is started by the
# run without it.

source [file join [file dirname [info script]] .. flow settings.tcl]

set failures {}

proc fail {text} {
    lappend ::failures $text
    puts "FAIL  $text"
}

proc finish {name} {
    if {[llength $::failures]} {
        puts "$name: FAIL ([llength $::failures] faults)"
        exit 1
    }
    puts "$name: PASS"
    exit 0
}

set out_dir [file normalize $::env(CHECK_CLOCK_OUT)]

# ----------------------------------------------------------------------------
# Loading
# ----------------------------------------------------------------------------

proc load_layout {} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
        read_lef $lef
    }
    read_def $::env(CHECK_CLOCK_DEF)
}

# ----------------------------------------------------------------------------
# One mode at one corner
# ----------------------------------------------------------------------------

# Pins of the clock network, walked from the clock ports through buffers,
# inverters and clock gates: {tree PINS sinks PINS}. Sinks are the clock pins
# of registers and macros.
proc clock_network {} {
    set tree  {}
    set sinks {}
    set nets  {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set name [get_full_name $source]
            if {[get_ports -quiet $name] eq ""} {
                continue
            }
            set net [get_nets -quiet $name]
            if {$net eq ""} {
                error "clock port $name has no net of its name"
            }
            lappend nets $net
        }
    }
    set seen {}
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set inst [get_cells -of_objects $pin]
            set master [get_property [get_lib_cells -of_objects $inst] name]
            if {$master ne $::clock_gate_master && [get_property $pin is_register_clock]} {
                lappend sinks $pin
                continue
            }
            if {$master eq $::clock_gate_master && [get_property $pin name] ne "CLK"} {
                continue
            }
            lappend tree $pin
            foreach output [get_pins -of_objects $inst -filter "direction == output"] {
                lappend tree $output
                set next [get_nets -quiet -of_objects $output]
                if {$next ne "" && ![dict exists $seen [get_full_name $next]]} {
                    dict set seen [get_full_name $next] 1
                    lappend nets $next
                }
            }
        }
    }
    list tree $tree sinks $sinks
}

proc pin_slew {pin} {
    expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

proc check_scene {mode sdc corner} {
    set libs [expr {$corner eq "slow" ? $::slow_libs : $::fast_libs}]
    foreach lib $libs {
        read_liberty $lib
    }
    load_layout

    utl::teeStringBegin
    read_spef $::out_dir/$corner.spef
    set messages [utl::teeStringEnd]
    if {[regexp {\[WARNING [^\n]*} $messages found]} {
        error "parasitics: $found"
    }

    set ::clock_tree_built 1
    source $sdc
    foreach clock [all_clocks] {
        if {![get_property $clock is_propagated]} {
            error "clock [get_property $clock name] is not propagated"
        }
    }

    # Every driver with a load carries parasitics; unused inputs and open
    # outputs have no wire
    utl::teeStringBegin
    report_parasitic_annotation -report_unannotated
    set annotation [utl::teeStringEnd]
    if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
        error "no parasitic annotation report"
    }
    set unannotated 0
    foreach line [lrange [split $annotation \n] 1 end] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        if {[get_pins -quiet $name] ne ""} {
            set net [get_nets -quiet -of_objects [get_pins $name]]
        } elseif {[get_ports -quiet $name] ne ""} {
            set net [get_nets -quiet $name]
        } else {
            error "unannotated driver $name is not in the design"
        }
        if {$net eq ""} {
            continue
        }
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
            [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if {[llength $loads]} {
            incr unannotated
        }
    }
    if {$unannotated > 0} {
        error "$unannotated drivers with loads have no parasitics"
    }

    set macros {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master isBlock]} {
                lappend macros [$master getName]
            }
        }
    }

    set network [clock_network]
    set tree    [dict get $network tree]
    set sinks   [dict get $network sinks]

    # Slew at every tree pin and clock pin; fanout of every tree net
    set worst_tree {0.0 none}
    set worst_sink {0.0 none}
    set fanout {0 none}
    foreach pin $tree {
        set slew [pin_slew $pin]
        if {$slew > [lindex $worst_tree 0]} {
            set worst_tree [list $slew [get_full_name $pin]]
        }
        if {[get_property $pin direction] eq "output"} {
            set loads [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
            if {$loads > [lindex $fanout 0]} {
                set fanout [list $loads [get_full_name $pin]]
            }
        }
    }
    foreach pin $sinks {
        set slew [pin_slew $pin]
        if {$slew > [lindex $worst_sink 0]} {
            set worst_sink [list $slew [get_full_name $pin]]
        }
    }

    # Every clock gate's clock pins lie on the walked tree, so that their
    # slew is read
    set gate_count 0
    set gates_read 0
    set tree_names {}
    foreach pin $tree {
        dict set tree_names [get_full_name $pin] 1
    }
    foreach gate [get_cells -quiet -hierarchical -filter "ref_name == $::clock_gate_master"] {
        incr gate_count
        set read 1
        foreach pin [get_pins -of_objects $gate] {
            if {[get_property $pin name] in {CLK GCLK} && ![dict exists $tree_names [get_full_name $pin]]} {
                set read 0
            }
        }
        incr gates_read $read
    }

    # Each clock gate drives exactly one buffer
    set gate_faults {}
    foreach gate [get_cells -quiet -hierarchical -filter "ref_name == $::clock_gate_master"] {
        set output [get_pins -of_objects $gate -filter "direction == output"]
        set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
        if {[llength $loads] != 1
            || ![get_property [get_lib_cells -of_objects [get_cells -of_objects $loads]] is_buffer]} {
            lappend gate_faults [get_full_name $gate]
        }
    }

    # Skew of each clock over every sink, registers and SRAM clock pins
    # alike: the spread of their clock latencies, each taken midway between
    # early and late so that the OCV derates do not count as skew. The SRAM
    # pins count as the timer sees them at the pin, however early the tree
    # clocks them. Clock gates are tree cells, not sinks, and are left out.
    set latencies {}
    set unclocked 0
    foreach pin [all_registers -clock_pins] {
        set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
        if {$master eq $::clock_gate_master} {
            continue
        }
        set kind [expr {$master in $macros ? "sram" : "register"}]
        set clocks [get_property $pin clocks]
        if {![llength $clocks]} {
            incr unclocked
            continue
        }
        set late  [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        foreach clock $clocks {
            dict lappend latencies [get_property $clock name] \
                [list [expr {($late + $early) / 2.0}] [get_full_name $pin] $kind]
        }
    }

    # SRAM clock lead: the mean midway latency of each macro's read
    # registers less the macro's, and the least of any one read register
    set leads {}
    if {[info exists ::env(CHECK_CLOCK_LEAD)]} {
        source [file join [file dirname [info script]] .. flow read_registers.tcl]
        dict for {lane groups} [lane_registers] {
            foreach macro [dict get $groups macros] {
                set macro_pin ""
                foreach pin [get_pins -of_objects [sta::db_to_sta_inst $macro]] {
                    if {[get_property $pin is_register_clock]} {
                        set macro_pin $pin
                    }
                }
                if {$macro_pin eq ""} {
                    error "no clock pin on [$macro getName]"
                }
                set macro_latency [expr {([get_property $macro_pin arrival_max_rise] \
                    + [get_property $macro_pin arrival_min_rise]) / 2.0}]
                set values {}
                foreach inst [dict get $groups read] {
                    set driver [driving_macro_pin $inst]
                    if {$driver eq "" || [$driver getInst] ne $macro} {
                        continue
                    }
                    set pin [sta::db_to_sta_pin [$inst findITerm CLK]]
                    lappend values [expr {([get_property $pin arrival_max_rise] \
                        + [get_property $pin arrival_min_rise]) / 2.0 - $macro_latency}]
                }
                if {![llength $values]} {
                    error "no read register for [$macro getName]"
                }
                set sum 0.0
                foreach value $values {
                    set sum [expr {$sum + $value}]
                }
                lappend leads [list lead [$macro getName] [expr {$sum / [llength $values]}] \
                    [tcl::mathfunc::min {*}$values] [llength $values]]
            }
        }
    }

    set file [open $::out_dir/${mode}_$corner.txt w]
    foreach lead $leads {
        puts $file $lead
    }
    puts $file [list tree_slew {*}$worst_tree]
    puts $file [list sink_slew {*}$worst_sink]
    puts $file [list tree_fanout {*}$fanout]
    puts $file [list tree_pins [llength $tree] sinks [llength $sinks]]
    puts $file [list unclocked_registers $unclocked]
    puts $file [list gate_faults [llength $gate_faults] [lindex $gate_faults 0]]
    puts $file [list gates_read $gates_read $gate_count]
    dict for {clock values} $latencies {
        set sorted [lsort -real -index 0 $values]
        lassign [lindex $sorted 0] first first_pin
        lassign [lindex $sorted end] last last_pin
        set registers {}
        set srams {}
        foreach value $sorted {
            if {[lindex $value 2] eq "sram"} {
                lappend srams [lindex $value 0]
            } else {
                lappend registers [lindex $value 0]
            }
        }
        puts $file [list skew $clock [expr {$last - $first}] $last_pin $first_pin [llength $values] [llength $srams]]
        if {[llength $registers] && [llength $srams]} {
            puts $file [list sink_latency $clock \
                [lindex $registers 0] [lindex $registers end] [llength $registers] \
                [lindex $srams 0] [lindex $srams end] [llength $srams]]
        }
    }
    close $file
}

# ----------------------------------------------------------------------------
# Whole check
# ----------------------------------------------------------------------------

if {[info exists ::env(CHECK_CLOCK_SCENE)]} {
    lassign $::env(CHECK_CLOCK_SCENE) mode sdc corner
    if {[catch {check_scene $mode $sdc $corner} message]} {
        puts "scene $mode $corner could not run: $message"
        puts $::errorInfo
        exit 2
    }
    exit 0
}

set slew_limit $::env(CHECK_CLOCK_SLEW_LIMIT)
set skew_limit $::env(CHECK_CLOCK_SKEW_LIMIT)

# Window of the SRAM clock lead in ns, held at the slow corner, where the
# macros' read data comes latest; the fast corner's lead is reported only
set lead_window {}
if {[info exists ::env(CHECK_CLOCK_LEAD)]} {
    set lead_window $::env(CHECK_CLOCK_LEAD)
    if {[llength $lead_window] != 2} {
        error "CHECK_CLOCK_LEAD must give the least and the largest lead"
    }
}

if {[catch {
    file mkdir $out_dir

    # Parasitics once from the layout with the kit's nominal rules; each
    # corner's copy has its capacitance scaled by the spread of the kit's
    # other rule sets
    load_layout
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $out_dir/nominal.spef
    set file [open $out_dir/nominal.spef]
    set text [read $file]
    close $file
    if {![string match "*\n\*C_UNIT 1 PF*" $text]} {
        error "extraction gave no capacitance in 1 PF"
    }
    dict for {corner scale} $corner_capacitance {
        set file [open $out_dir/$corner.spef w]
        puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
        close $file
    }

    foreach {mode sdc} $::env(CHECK_CLOCK_MODES) {
        foreach corner [dict keys $corner_capacitance] {
            set result $out_dir/${mode}_$corner.txt
            file delete -force $result
            set log $out_dir/${mode}_$corner.log
            set ::env(CHECK_CLOCK_SCENE) [list $mode [file normalize $sdc] $corner]
            if {[catch {exec [info nameofexecutable] -no_init -exit [file normalize [info script]] > $log 2>@1}]
                || ![file exists $result]} {
                fail "$mode $corner: the scene could not run, see $log"
                continue
            }
            unset ::env(CHECK_CLOCK_SCENE)

            set file [open $result]
            set lines [split [string trim [read $file]] \n]
            close $file
            set clocks 0
            set lead_count 0
            foreach line $lines {
                set values [lrange $line 1 end]
                switch [lindex $line 0] {
                    tree_slew - sink_slew {
                        lassign $values slew pin
                        set kind [expr {[lindex $line 0] eq "tree_slew" ? "tree" : "clock pin"}]
                        set verdict [expr {$slew <= $slew_limit ? "PASS" : "FAIL"}]
                        puts [format "%s  %-5s %-4s worst %-9s slew %.3f ns (limit %.3f) at %s" \
                            $verdict $mode $corner $kind $slew $slew_limit $pin]
                        if {$verdict eq "FAIL"} {
                            fail "$mode $corner: $kind slew $slew ns at $pin"
                        }
                    }
                    tree_fanout {
                        lassign $values loads pin
                        if {$loads > $clock_fanout} {
                            fail "$mode $corner: $pin drives $loads clock pins"
                        }
                    }
                    tree_pins {
                        lassign $values tree_count sink_label sink_count
                        if {$sink_count == 0 || $tree_count == 0} {
                            fail "$mode $corner: no clock tree found ($tree_count tree pins, $sink_count clock pins)"
                        }
                    }
                    unclocked_registers {
                        if {[lindex $values 0] > 0} {
                            fail "$mode $corner: [lindex $values 0] register clock pins get no clock"
                        }
                    }
                    gate_faults {
                        lassign $values count gate
                        if {$count > 0} {
                            fail "$mode $corner: $count clock gates drive other than one buffer, first $gate"
                        }
                    }
                    gates_read {
                        lassign $values read count
                        set verdict [expr {$read == $count ? "PASS" : "FAIL"}]
                        puts [format "%s  %-5s %-4s clock gates with both clock pins read: %d of %d" \
                            $verdict $mode $corner $read $count]
                        if {$verdict eq "FAIL"} {
                            fail "$mode $corner: only $read of $count clock gates on the walked tree"
                        }
                    }
                    lead {
                        lassign $values macro lead least count
                        lassign $lead_window lead_min lead_max
                        incr lead_count
                        set verdict PASS
                        if {$corner eq "slow" && ($lead < $lead_min || $lead > $lead_max)} {
                            set verdict FAIL
                            fail [format "%s %s: lead of %s %.3f ns outside %.2f to %.2f ns" \
                                $mode $corner $macro $lead $lead_min $lead_max]
                        }
                        puts [format "%s  %-5s %-4s lead %.3f ns, least %.3f ns over %d read registers, %s" \
                            $verdict $mode $corner $lead $least $count $macro]
                    }
                    skew {
                        lassign $values clock skew late_pin early_pin count sram_count
                        incr clocks
                        set verdict [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
                        puts [format "%s  %-5s %-4s %-8s skew %.3f ns (limit %.3f) over %d sinks, %d of them SRAMs, %s to %s" \
                            $verdict $mode $corner $clock $skew $skew_limit $count $sram_count $early_pin $late_pin]
                        if {$verdict eq "FAIL"} {
                            fail [format "%s %s: %s skew %.3f ns over every sink, %s to %s" \
                                $mode $corner $clock $skew $early_pin $late_pin]
                        }
                    }
                    sink_latency {
                        lassign $values clock register_min register_max register_count sram_min sram_max sram_count
                        puts [format "NOTE  %-5s %-4s %-8s registers %.3f to %.3f ns (skew %.3f over %d), SRAM clock pins %.3f to %.3f ns (%d)" \
                            $mode $corner $clock $register_min $register_max [expr {$register_max - $register_min}] \
                            $register_count $sram_min $sram_max $sram_count]
                    }
                }
            }
            if {$clocks == 0} {
                fail "$mode $corner: no clock reaches a register"
            }
            if {[llength $lead_window] && $lead_count != 8} {
                fail "$mode $corner: SRAM clock lead read at $lead_count macros, expected 8"
            }
        }
    }
} message]} {
    fail "the check could not run: $message"
    puts $::errorInfo
}

finish "CHECK CLOCK TREE"
