# ============================================================================
# scenes.tcl  Timing scenes and stage figures after placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set mode_sdcs [dict create func $sdc_file shift $::env(FLOW_SHIFT_SDC)]
set stage_start [clock seconds]

# ----------------------------------------------------------------------------
# Loading
# ----------------------------------------------------------------------------

# Both modes at both corners, so that every repair sees shift-mode and
# fast-corner hold beside functional setup
proc open_scenes {previous} {
    foreach lib [concat $::slow_libs $::fast_libs] {
        read_liberty $lib
    }
    read_db $::build_dir/$previous.odb
    dict for {mode sdc} $::mode_sdcs {
        set_mode $mode
        define_scene ${mode}_slow -mode $mode -liberty $::slow_libs
        define_scene ${mode}_fast -mode $mode -liberty $::fast_libs
    }
    read_mode_constraints
    source $::wire_rc_file
    set_clock_wire_rc
    restore_cut_resistance
    set_mode func
}

# The constraints of every mode. Placement has already stopped on any that
# match nothing, and the early sign-off run reads both modes, so warnings
# are left to the log here. The test ports are then freed in the shift
# mode, where their fan-out trees are timed.
proc read_mode_constraints {} {
    dict for {mode sdc} $::mode_sdcs {
        read_sdc -mode $mode $sdc
    }
    set_mode shift
    unset_case_analysis [get_ports $::test_ports]
    set_mode func
}

proc scene_names {} {
    set names {}
    dict for {mode sdc} $::mode_sdcs {
        lappend names ${mode}_slow ${mode}_fast
    }
    return $names
}

# ----------------------------------------------------------------------------
# Stage figures
# ----------------------------------------------------------------------------

# Timing in every scene, cells, hold cells, the clock tree's worst slew and
# the spread of its register arrivals at the slow corner, free row area and
# run time. Extra figures come as a dict, such as overflow or DRC counts.
proc write_figures {stage {extra {}}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set file [open $::build_dir/${stage}_summary.rpt w]

    foreach scene [scene_names] {
        puts $file [format "%-32s %.3f" setup_wns_${scene}_ns [worst_slack -max -scene $scene]]
        puts $file [format "%-32s %.3f" setup_tns_${scene}_ns [total_negative_slack -max -scene $scene]]
        puts $file [format "%-32s %.3f" hold_wns_${scene}_ns [worst_slack -min -scene $scene]]
        puts $file [format "%-32s %.3f" hold_tns_${scene}_ns [total_negative_slack -min -scene $scene]]
    }

    # Cells, without fillers; hold cells by the repair's names and delay cells
    set cells 0
    set cell_area 0.0
    set hold_cells 0
    set hold_area 0.0
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + [$box dx] * double([$box dy]) / ($dbu * $dbu)}]
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} {
            continue
        }
        set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match hold* [$inst getName]] || [string match *dlygate* [$master getName]]} {
            incr hold_cells
            set hold_area [expr {$hold_area + $area}]
        }
    }
    puts $file [format "%-32s %d"   cells $cells]
    puts $file [format "%-32s %.1f" cell_area_um2 $cell_area]
    puts $file [format "%-32s %d"   hold_cells $hold_cells]
    puts $file [format "%-32s %.1f" hold_area_um2 $hold_area]
    puts $file [format "%-32s %.2f" hold_area_pct [expr {100.0 * $hold_area / $cell_area}]]
    puts $file [format "%-32s %.2f" free_row_pct [expr {100.0 * (1.0 - $cell_area / $row_area)}]]

    # Clock tree, walked from the clock ports through buffers, inverters and
    # clock gates to the clock pins of registers and macros
    set tree  {}
    set sinks {}
    set nets  {}
    foreach port [get_ports $::clock_ports] {
        lappend nets [get_nets -of_objects $port]
    }
    while {[llength $nets]} {
        set nets [lassign $nets net]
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
                lappend nets [get_nets -of_objects $output]
            }
        }
    }
    set slew 0.0
    foreach pin [concat $tree $sinks] {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    set arrivals {}
    foreach pin $sinks {
        if {[[[ord::get_db] findMaster [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]] isBlock]} {
            continue
        }
        foreach clock [get_property $pin clocks] {
            dict lappend arrivals [get_property $clock name] [get_property $pin arrival_max_rise]
        }
    }
    puts $file [format "%-32s %d"   clock_tree_cells [expr {[llength $tree] / 2}]]
    puts $file [format "%-32s %d"   clock_sinks [llength $sinks]]
    puts $file [format "%-32s %.3f" clock_slew_ns $slew]
    dict for {clock values} $arrivals {
        set skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
        puts $file [format "%-32s %.3f" clock_skew_${clock}_ns $skew]
    }

    dict for {key value} $extra {
        puts $file [format "%-32s %s" $key $value]
    }
    puts $file [format "%-32s %d" runtime_s [expr {[clock seconds] - $::stage_start}]]
    close $file
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# Cut resistances from the technology LEF. The platform's wire values set
# each via to 0.002 ohm where the LEF gives 20, and a long net with many
# vias then reads far sharper at its end than sign-off reads it (0.87
# against 1.26 ns on a 2.5 mm net round row A).
proc restore_cut_resistance {} {
    set file [open $::tech_lef]
    set lines [split [read $file] \n]
    close $file
    set tech [ord::get_db_tech]
    set layer ""
    set cut 0
    foreach line $lines {
        regsub {#.*} $line {} line
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
            set cut 0
        } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([\d.eE+-]+)\s*;} $line -> ohms]} {
            [$tech findLayer $layer] setResistance $ohms
        }
    }
}

# The kit's rules are nominal, so each corner's copy of the parasitics has
# its capacitance scaled by the spread of the kit's other rule sets.
proc extract_scenes {stem} {
    restore_cut_resistance
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $stem.spef
    set file [open $stem.spef]
    set text [read $file]
    close $file
    if {![string match "*\n\*C_UNIT 1 PF*" $text]} {
        error "extraction: $stem.spef gives capacitance in a unit other than 1 PF"
    }
    dict for {corner scale} $::corner_capacitance {
        set file [open ${stem}_$corner.spef w]
        puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
        close $file
        dict for {mode sdc} $::mode_sdcs {
            read_spef -corner ${mode}_$corner ${stem}_$corner.spef
        }
    }
}
