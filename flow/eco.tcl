# ============================================================================
# eco.tcl  Production ECO on the routed base layout
# ============================================================================

source [file join [file dirname [info script]] eco_common.tcl]

set ::clock_tree_built 1
open_scenes final
read_scene_parasitics $build_dir/final
set eco_macro_rows [macro_rows]
set row_channels [macro_channels]

# Reports and figures of this stage go beside its own database
set build_dir $eco_dir

set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer

set barred [eco_dont_use]
set_dont_use $barred
set frozen [freeze_clock_and_registers]
puts "eco: [llength $barred] library cells barred, $frozen cells and their clock nets frozen"

# Frozen cells stay locked through every round. Resizing a neighbour can
# shift an unlocked flop by a site, which run 09 saw before this lock.
set frozen_status {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        dict set frozen_status [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}

# ----------------------------------------------------------------------------
# Steps of a round
# ----------------------------------------------------------------------------

# Antennas are cured by bridges alone, because the router's own cure may add
# cells. The options that say so come from the tool settings.
set bridges_only $::env(FLOW_ROUTE_BRIDGES)

proc route_in_detail {} {
    detailed_route -output_drc $::eco_dir/eco_drc.rpt \
        -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer \
        {*}$::bridges_only -verbose 1
}

# Legalizes the cells that the round added or resized. Every other cell is
# locked meanwhile and gets its own status back afterwards.
proc place_changed {record} {
    set statuses {}
    foreach inst [counted_insts] {
        set name [$inst getName]
        if {![dict exists $record $name]} {
            continue
        }
        lassign [dict get $record $name] master x y orient
        if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq [list $x $y]} {
            dict set statuses $name [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    set block [ord::get_db_block]
    dict for {name status} $statuses {
        [$block findInst $name] setPlacementStatus $status
    }
    check_placement -verbose
    global_connect
}

proc scenes_failing {figures key} {
    set count 0
    dict for {scene values} $figures {
        incr count [expr {[dict get $values $key] < 0.0}]
    }
    return $count
}

# Signal nets over 0.8 ns, clock pins over their limit, load and fanout
# faults, and scenes that miss setup or hold
proc open_faults {figures} {
    set slew_nets 0
    set clock_pins 0
    dict for {scene values} $figures {
        incr slew_nets [dict size [dict get $values slew_nets]]
        incr clock_pins [dict get $values clock_pins]
    }
    dict create slew_nets $slew_nets clock_pins $clock_pins \
        load [expr {[sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}] \
        setup [scenes_failing $figures setup_wns] hold [scenes_failing $figures hold_wns]
}

proc total {faults} {
    tcl::mathop::+ {*}[dict values $faults]
}

# One block of figures a round, in the record of rounds
proc write_round {round figures changes} {
    set file [open $::eco_dir/eco_rounds.rpt a]
    puts $file "round $round"
    write_scene_table $file $figures
    write_class_table $file $figures
    puts $file [format "changes %d (added %d, resized %d, moved %d, removed %d) of %d" \
        [change_count $changes] [llength [dict get $changes added]] \
        [llength [dict get $changes resized]] [llength [dict get $changes moved]] \
        [llength [dict get $changes removed]] $::budget]
    puts $file [format "hold cell share %.3f%%" [hold_cell_share]]
    puts $file ""
    close $file
}

proc change_count {changes} {
    tcl::mathop::+ {*}[lmap kind {added resized moved removed} {llength [dict get $changes $kind]}]
}

# ----------------------------------------------------------------------------
# Base figures
# ----------------------------------------------------------------------------

set base_cells [cell_record]
set budget [expr {int(floor($eco_budget_share * [dict size $base_cells]))}]

file delete -force $eco_dir/eco_rounds.rpt
set figures [scene_figures]
write_round 0 $figures [cell_changes $base_cells]
set faults [open_faults $figures]

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------

# The first round always repairs, so that hold keeps its margin at 60 ps.
# Repairs keep logic, registers and the tree: no pin swaps, clones, new
# cones or moves of unchanged cells.
remove_fillers

set eco_rounds     5
set channel_buffer sg13g2_buf_4
set round 0
while {$round < $eco_rounds && ($round == 0 || [total $faults] > 0)} {
    incr round
    set round_cells [cell_record]
    set round_nets  [net_record]

    global_route -start_incremental
    if {$round > 1} {
        set channel_nets {}
        dict for {scene values} $figures {
            dict for {name entry} [dict get $values slew_nets] {
                if {[lindex $entry 0] eq "channel"} {
                    dict set channel_nets $name 1
                }
            }
        }
        foreach name [dict keys $channel_nets] {
            if {[catch {buffer_in_channel $name $channel_buffer} message]} {
                puts "eco: no channel buffer on $name: $message"
            }
        }
        puts "eco: round $round buffers [dict size $channel_nets] nets in their channel"
    }
    repair_design -slew_margin $routed_slew_margin -cap_margin $routed_slew_margin

    # Without -hold_missed_only the layout tool also pads endpoints that meet
    # the margin, against coupling that no limit asks for (342 buffers)
    repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -skip_pin_swap \
        -skip_gate_cloning -skip_remap -skip_cell_moves
    set setup_fails 0
    foreach scene [scene_names] {
        incr setup_fails [expr {[worst_slack -max -scene $scene] < 0.0}]
    }
    if {$setup_fails} {
        repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_remap -skip_cell_moves \
            -skip_last_gasp -skip_buffer_removal
    }
    place_changed $round_cells

    # Wiring of every net whose pins changed or moved goes, so that the
    # router draws it again from the new guides
    set touched [touched_nets $round_nets]
    set block [ord::get_db_block]
    foreach name $touched {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: round $round rewires [llength $touched] nets"
    global_route -end_incremental
    route_in_detail

    # Antennas on the rerouted nets, by bridges, a few rounds at most
    set antenna_nets [check_antennas -report_file $eco_dir/eco_antennas.rpt]
    set antenna_round 0
    while {$antenna_nets > 0 && $antenna_round < $antenna_rounds} {
        repair_antennas -jumper_only -ratio_margin $antenna_margin
        route_in_detail
        set antenna_nets [check_antennas -report_file $eco_dir/eco_antennas.rpt]
        incr antenna_round
    }

    extract_scenes $eco_dir/eco_round
    set figures [scene_figures]
    write_round $round $figures [cell_changes $base_cells]
    set faults [open_faults $figures]
}

# Extraction drops the router's patches, so a last pass puts them back
route_in_detail

set markers 0
if {[file exists $eco_dir/eco_drc.rpt]} {
    set file [open $eco_dir/eco_drc.rpt]
    set markers [regexp -all {violation type:} [read $file]]
    close $file
}

# ----------------------------------------------------------------------------
# Fillers and final views
# ----------------------------------------------------------------------------

filler_placement $filler_cells
check_placement -verbose
global_connect
check_supply_pins

set antenna_nets [check_antennas -report_file $eco_dir/final_antennas.rpt]

set block [ord::get_db_block]
dict for {name status} $frozen_status {
    [$block findInst $name] setPlacementStatus $status
}

# Written before extraction, which would drop the router's patches
save_stage final
write_verilog -remove_cells $filler_cells $eco_dir/final.v

# What the GDS merge reads, one item a line
set file [open $eco_dir/final_layout.txt w]
puts $file "top   $design_name"
puts $file "def   [file normalize $eco_dir/final.def]"
puts $file "tech  $layout_tech_file"
puts $file "map   $layer_map_file"
puts $file "empty $empty_cell_pattern"
foreach lef [concat [list $tech_lef] $cell_lefs] {
    puts $file "lef   $lef"
}
foreach gds $cell_gds_files {
    puts $file "gds   $gds"
}
close $file

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

extract_scenes $eco_dir/final
set figures [scene_figures]
set faults [open_faults $figures]
set changes [cell_changes $base_cells]
write_round final $figures $changes

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 \
    > $eco_dir/final_setup.rpt
file delete -force $eco_dir/final_hold.rpt
foreach scene [scene_names] {
    report_checks -path_delay min -scene $scene -group_path_count 5 -fields {slew cap fanout} -digits 3 \
        >> $eco_dir/final_hold.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/final_electrical.rpt
write_net_list $eco_dir/final_nets.rpt $figures

set file [open $eco_dir/final_changes.rpt w]
foreach kind {added resized moved removed} {
    foreach name [dict get $changes $kind] {
        puts $file "$kind $name"
    }
}
close $file

# Added cells of another kind than buffers and delay cells
set foreign {}
foreach name [dict get $changes added] {
    set master [[[$block findInst $name] getMaster] getName]
    set allowed 0
    foreach pattern $eco_new_cells {
        if {[string match $pattern $master]} {
            set allowed 1
        }
    }
    if {!$allowed} {
        lappend foreign "$name ($master)"
    }
}
puts "eco: added cells that are no buffer or delay cell: [llength $foreign] $foreign"

write_figures final [dict create counted_cells [dict size $base_cells] change_budget $budget \
    cells_changed [change_count $changes] cells_added [llength [dict get $changes added]] \
    cells_resized [llength [dict get $changes resized]] cells_moved [llength [dict get $changes moved]] \
    cells_removed [llength [dict get $changes removed]] repair_rounds $round \
    router_markers $markers antenna_nets $antenna_nets slew_nets [dict get $faults slew_nets] \
    clock_slew_pins [dict get $faults clock_pins]]

if {$markers || $antenna_nets || [total $faults] || [change_count $changes] > $budget
    || [llength [dict get $changes removed]] || [llength $foreign]} {
    error "eco: $markers router markers, $antenna_nets antenna nets, open faults $faults,\
        [change_count $changes] cells changed of $budget, [llength $foreign] added cells\
        that are no buffer or delay cell"
}
