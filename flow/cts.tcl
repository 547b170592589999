# ============================================================================
# cts.tcl  Clock tree and timing repair against it
# ============================================================================

source [file join [file dirname [info script]] scenes.tcl]

open_scenes place

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use

# ----------------------------------------------------------------------------
# Tie-offs and port buffers
# ----------------------------------------------------------------------------

# A tie cell whose constant was buffered out to far loads is replaced by a
# tie cell beside each load, and its buffers and inverters go. The timer
# gives a constant net no slew, so no repair would ever see those wires,
# while sign-off holds them to the slew limit. The spare groups' tie cells
# stand beside their loads and are kept as placed.
set block [ord::get_db_block]
set tie_for {}
dict for {master entry} $tie_cells {
    lassign $entry pin value
    dict set tie_for $value [list [[ord::get_db] findMaster $master] $pin]
}
set ties {}
foreach inst [$block getInsts] {
    if {[dict exists $tie_cells [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        lappend ties $inst
    }
}

set tied 0
foreach tie $ties {
    lassign [dict get $tie_cells [[$tie getMaster] getName]] pin value

    # Loads with the value that each one holds, and the cells between
    set queue [list [[$tie findITerm $pin] getNet] $value]
    set nets {}
    set repeaters {}
    set loads {}
    set ports 0
    while {[llength $queue]} {
        set queue [lassign $queue net level]
        if {$net eq "NULL"} {
            continue
        }
        lappend nets $net
        incr ports [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[string match $inverter_pattern $master]} {
                set next [expr {1 - $level}]
            } elseif {[string match $buffer_pattern $master]} {
                set next $level
            } else {
                lappend loads $iterm $level
                continue
            }
            lappend repeaters $load
            foreach output [$load getITerms] {
                if {[$output isOutputSignal]} {
                    lappend queue [$output getNet] $next
                }
            }
        }
    }
    if {![llength $repeaters] || $ports} {
        continue
    }

    foreach {iterm level} $loads {
        lassign [dict get $tie_for $level] tie_master tie_pin
        set load [$iterm getInst]
        set name "tie_[$load getId]_[[$iterm getMTerm] getName]"
        set new_tie [odb::dbInst_create $block $tie_master $name]
        $new_tie setLocation {*}[$load getLocation]
        $new_tie setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_net]
        $iterm disconnect
        $iterm connect $net
        [$new_tie findITerm $tie_pin] connect $net
        incr tied
    }
    foreach repeater $repeaters {
        odb::dbInst_destroy $repeater
    }
    odb::dbInst_destroy $tie
    foreach net [lsort -unique $nets] {
        odb::dbNet_destroy $net
    }
}
puts "tie-offs: $tied loads given their own tie cell"

# Sign-off wants a buffer between every switching port and the logic
buffer_ports -inputs -outputs

# Inputs whose registers stand at their pins meet hold by one delay cell as
# their port buffer, where hold repair would string buffers at the pins
if {[llength $port_delay_cell]} {
    lassign $port_delay_cell pattern master_name
    set delay_master [[ord::get_db] findMaster $master_name]
    set swapped 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || ![string match $pattern [$bterm getName]]} {
            continue
        }
        foreach iterm [[$bterm getNet] getITerms] {
            set inst [$iterm getInst]
            if {[string match $buffer_pattern [[$inst getMaster] getName]]} {
                $inst swapMaster $delay_master
                incr swapped
            }
        }
    }
    puts "port delay cells: $swapped buffers of $pattern inputs"
}
detailed_placement
global_connect

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# One tree from clk, with the four lane gates and the AXI divider gate inside
# it. The leaf clusters keep to the fanout limit, and the slew aim comes from
# the constraints' clock-path limit.
# The tree aims at the constraints' clock-path limit unless the settings
# give a tighter slew at the clock pins, for sign-off's limit at the typical
# corner; the constraints read after the tree restore the limit
if {$clock_sink_slew ne ""} {
    foreach mode [dict keys $mode_sdcs] {
        set_mode $mode
        set_max_transition $clock_sink_slew -clock_path [all_clocks]
    }
    set_mode func
}
set tree_options {}
if {$clock_tree_skew ne ""} {
    lappend tree_options -max_skew $clock_tree_skew
}
clock_tree_synthesis -buf_list $clock_buffers -sink_clustering_size $clock_fanout {*}$tree_options

# Leaf nets that reach across a macro row give up those sinks
if {$clock_leaf_rows} {
    source [file join [file dirname [info script]] clock_leaf_rows.tcl]
}

# Each clock gate drives exactly one buffer: the gate cell has one weak
# drive, and its own edge would break the clock slew limit at the ECO.
# Where the tree split a gate's few sinks over two leaf buffers, one more
# buffer at the gate drives both. The released trees need none.
set gate_buffer_master [lindex $clock_buffers 1]
set gate_buffers 0
foreach gate [get_cells -quiet -hierarchical -filter "ref_name == $clock_gate_master"] {
    set output [get_pins -of_objects $gate -filter "direction == output"]
    set net [get_nets -of_objects $output]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] > 1} {
        set origin [[sta::sta_to_db_inst $gate] getOrigin]
        set location [list [ord::dbu_to_microns [lindex $origin 0]] [ord::dbu_to_microns [lindex $origin 1]]]
        insert_buffer -buffer_cell $gate_buffer_master -net [get_full_name $net] -location $location \
            -buffer_name gate_buffer -net_name gate_buffer_net
        incr gate_buffers
    }
}
puts "clock gates given one buffer: $gate_buffers"

set gate_faults 0
foreach gate [get_cells -quiet -hierarchical -filter "ref_name == $clock_gate_master"] {
    set output [get_pins -of_objects $gate -filter "direction == output"]
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    if {[llength $loads] != 1
        || ![get_property [get_lib_cells -of_objects [get_cells -of_objects $loads]] is_buffer]} {
        puts "clock gate [get_full_name $gate] drives [llength $loads] pins, not one buffer"
        incr gate_faults
    }
}
if {$gate_faults} {
    error "clock tree: $gate_faults clock gates drive other than one buffer"
}

# ----------------------------------------------------------------------------
# Constraints against the tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean register clock arrival from here on
set ::clock_tree_built 1

# Each mode's port budgets take as reference the register nearest the mean
# arrival over every scene that knows the clock. Here the shift scenes
# still hold their ideal clock, at which the AXI registers, clocked by clk
# in shift mode alone, lie at the mean, and one became the reference of
# every functional port with no clk latency. The shift clock is therefore
# taken off before the functional constraints are read again.
if {$tree_constraints_alone} {
    set_mode shift
    delete_clock [all_clocks]
    set_mode func
}
read_mode_constraints

# ----------------------------------------------------------------------------
# SRAM clock lead
# ----------------------------------------------------------------------------

# Each SRAM is clocked ahead of its read registers, which the read path
# needs and the input hold gains from, within a window whose upper end the
# input setup sets. The lead is the read registers' mean clock latency less
# the SRAM's, midway between early and late, at the slow corner.
proc midway_latency {pin} {
    sta::redirect_string_begin
    report_arrival -scene func_slow -digits 4 $pin
    set text [sta::redirect_string_end]
    if {![regexp {\(\S+ [v^]\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
        error "SRAM clock lead: no clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

# Clock pin of a macro in the timer
proc macro_clock_pin {macro} {
    foreach pin [get_pins -of_objects [sta::db_to_sta_inst $macro]] {
        if {[get_property $pin is_register_clock]} {
            return $pin
        }
    }
    error "SRAM clock: no clock pin on [$macro getName]"
}

if {[llength $sram_clock_lead]} {
    source [file join [file dirname [info script]] read_registers.tcl]
    lassign $sram_clock_lead lead_min lead_max
    estimate_parasitics -placement
    set lead_faults 0
    dict for {lane groups} [lane_registers] {
        foreach macro [dict get $groups macros] {
            set sum 0.0
            set count 0
            foreach inst [dict get $groups read] {
                set pin [driving_macro_pin $inst]
                if {$pin eq "" || [$pin getInst] ne $macro} {
                    continue
                }
                set sum [expr {$sum + [midway_latency [sta::db_to_sta_pin [$inst findITerm CLK]]]}]
                incr count
            }
            set clock_pin [macro_clock_pin $macro]
            if {!$count} {
                error "SRAM clock lead: no read register for [$macro getName]"
            }
            set lead [expr {$sum / $count - [midway_latency $clock_pin]}]
            puts [format "SRAM clock lead: %-50s %d read registers, lead %.3f ns" [$macro getName] $count $lead]
            if {$lead < $lead_min || $lead > $lead_max} {
                incr lead_faults
            }
        }
    }
    if {$lead_faults} {
        error "SRAM clock lead: $lead_faults SRAMs outside $lead_min to $lead_max ns"
    }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The tree builder moves the clock gates to the middle of their registers, so
# their enable nets are buffered again before timing is repaired.
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length \
    -slew_margin $design_slew_margin -cap_margin $design_slew_margin

# Logic keeps its form from here on, which keeps the equivalence proof short
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

global_connect
check_supply_pins

save_stage cts

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_cts -out_file $build_dir/cts.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 \
    > $build_dir/cts_setup.rpt
file delete -force $build_dir/cts_hold.rpt
foreach scene [scene_names] {
    report_checks -path_delay min -scene $scene -group_path_count 5 -fields {slew cap fanout} -digits 3 \
        >> $build_dir/cts_hold.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/cts_electrical.rpt
write_figures cts
