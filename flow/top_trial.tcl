# ============================================================================
# top_trial.tcl  Chip top trial of the block abstract and keep-out
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set abstract_file $::env(TRIAL_ABSTRACT)
set model_file    $::env(TRIAL_LIBERTY)
set trial_dir     $::env(TRIAL_DIR)
set_thread_count  $::env(FLOW_THREADS)
file mkdir $trial_dir

# Die margin round the block, whole sites in x and whole rows in y, so that
# the block's tracks fall on the top's
set block_offset_x  48.00
set block_offset_y  52.92

proc to_dbu {value} { expr {round($value * $::dbu)} }
proc microns {value} { format %.3f [expr {$value / double($::dbu)}] }
proc snap {value pitch} { expr {round(double($value) / $pitch) * $pitch} }

set results [dict create]
proc result {name value} {
    dict set ::results $name $value
    puts [format "trial: %-22s %s" $name $value]
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

read_lef $tech_lef
read_lef [lindex $cell_lefs 0]
read_lef $abstract_file
read_liberty [lindex $slow_libs 0]
read_liberty $model_file

set db     [ord::get_db]
set tech   [ord::get_db_tech]
set dbu    [$tech getDbUnitsPerMicron]
set master [$db findMaster $design_name]
if {$master eq "NULL"} {
    error "trial: the abstract holds no $design_name"
}
foreach lib [$db getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} {
        break
    }
}
set site_width   [$site getWidth]
set row_height   [$site getHeight]
set block_width  [expr {[$master getWidth] / double($dbu)}]
set block_height [expr {[$master getHeight] / double($dbu)}]

# ----------------------------------------------------------------------------
# Keep-out, supply straps and signal pins of the block
# ----------------------------------------------------------------------------

# The keep-out is the part of the outline that the block's footprint
# leaves out
set outline   [odb::newSetFromRect 0 0 [$master getWidth] [$master getHeight]]
set footprint {}
foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getType] eq "OVERLAP"} {
        set piece [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set footprint [expr {$footprint eq "" ? $piece : [odb::orSet $footprint $piece]}]
    }
}
set open_rects {}
if {$footprint ne ""} {
    set open_rects [odb::getRectangles [odb::subtractSet $outline $footprint]]
}
if {[llength $open_rects] == 1} {
    set open_box [lindex $open_rects 0]
    set keepout [list [$open_box xMin] [$open_box yMin] [$open_box xMax] [$open_box yMax]]
    result footprint "outline less [microns [$open_box dx]] x [microns [$open_box dy]] um"
} else {
    # An abstract without a footprint: the corner as the floorplan derives
    # it from the shares of the core
    set core_width  [expr {[$master getWidth] - 2 * [to_dbu $core_margin_x]}]
    set core_height [expr {[$master getHeight] - 2 * [to_dbu $core_margin_y]}]
    set keepout [list \
        [expr {[to_dbu $core_margin_x] + int(floor((1.0 - $keepout_width_share) * $core_width / $site_width + 1e-6)) * $site_width}] \
        0 [$master getWidth] \
        [expr {[to_dbu $core_margin_y] + int(ceil($keepout_height_share * $core_height / $row_height - 1e-6)) * $row_height}]]
    result footprint "none, the whole outline"
}
lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1

# Height over which the block's TopMetal1 supply straps cross the keep-out
set strap_y0 {}
set strap_y1 {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box xMax] <= $keep_x0 || [$box yMin] >= $keep_y1} {
                continue
            }
            set strap_y0 [expr {$strap_y0 eq "" ? [$box yMin] : max($strap_y0, [$box yMin])}]
            set strap_y1 [expr {$strap_y1 eq "" ? [$box yMax] : min($strap_y1, [$box yMax])}]
        }
    }
}
if {$strap_y0 eq ""} {
    error "trial: no supply strap of the block crosses the keep-out"
}

# One signal pin on each edge of the block that holds pins
proc edge_pin {edge name} {
    set mterm [$::master findMTerm $name]
    if {$mterm eq "NULL"} {
        error "trial: the block has no pin $name"
    }
    set box [$mterm getBBox]
    set on_edge [dict create \
        top    [expr {[$box yMax] == [$::master getHeight]}] \
        bottom [expr {[$box yMin] == 0}] \
        left   [expr {[$box xMin] == 0}]]
    if {![dict get $on_edge $edge]} {
        error "trial: pin $name is not on the $edge edge of the block"
    }
    return $mterm
}
set block_pins [dict create \
    top    [edge_pin top clk] \
    bottom [edge_pin bottom frame_valid] \
    left   [edge_pin left rdo_valid]]

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# The block with one pin of each edge on a top port, and rings of a NAND
# gate and inverters in the keep-out in place of the radiation monitor
set ring_count      2
set ring_stages     4
set ring_rows       {4 8}
set ring_from_right 60.0

set netlist_file $trial_dir/top_trial.v
set file [open $netlist_file w]
set ports {ring_enable}
set block_connections {}
dict for {edge mterm} $block_pins {
    set name [$mterm getName]
    lappend ports $name
    lappend block_connections ".$name\($name\)"
}
for {set ring 0} {$ring < $ring_count} {incr ring} {
    lappend ports ring_out$ring
}
puts $file "module top_trial ([join $ports {, }]);"
puts $file "  input ring_enable;"
dict for {edge mterm} $block_pins {
    puts $file "  [string tolower [$mterm getIoType]] [$mterm getName];"
}
for {set ring 0} {$ring < $ring_count} {incr ring} {
    puts $file "  output ring_out$ring;"
    for {set stage 0} {$stage <= $ring_stages} {incr stage} {
        puts $file "  wire ring${ring}_stage$stage;"
    }
}
puts $file "  $design_name u_block ([join $block_connections {, }]);"
for {set ring 0} {$ring < $ring_count} {incr ring} {
    set last ring${ring}_stage$ring_stages
    puts $file "  sg13g2_nand2_1 u_ring${ring}_gate (.A(ring_enable), .B($last), .Y(ring${ring}_stage0));"
    for {set stage 1} {$stage <= $ring_stages} {incr stage} {
        puts $file "  sg13g2_inv_1 u_ring${ring}_inv$stage (.A(ring${ring}_stage[expr {$stage - 1}]), .Y(ring${ring}_stage$stage));"
    }
    puts $file "  sg13g2_buf_2 u_ring${ring}_out (.A($last), .X(ring_out$ring));"
}
puts $file "endmodule"
close $file

read_verilog $netlist_file
link_design top_trial

set block      [ord::get_db_block]
set block_inst [$block findInst u_block]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set row_halo_x 7.68
set row_halo_y 7.56

set die_x1 [expr {$block_width + 2 * $block_offset_x}]
set die_y1 [expr {$block_height + 2 * $block_offset_y}]
initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_x1 $die_y1] \
    -core_area [list $row_halo_x $row_halo_y [expr {$die_x1 - $row_halo_x}] [expr {$die_y1 - $row_halo_y}]]

foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks $top_track_layer -x_offset $top_track_offset -x_pitch $top_track_pitch \
    -y_offset $top_track_offset -y_pitch $top_track_pitch
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set offset_x [to_dbu $block_offset_x]
set offset_y [to_dbu $block_offset_y]
$block_inst setOrigin $offset_x $offset_y
$block_inst setOrient R0
$block_inst setPlacementStatus FIRM
result keepout "[microns [expr {$keep_x0 + $offset_x}]] [microns [expr {$keep_y0 + $offset_y}]]\
    [microns [expr {$keep_x1 + $offset_x}]] [microns [expr {$keep_y1 + $offset_y}]] um in the top"

# Rows in the keep-out, a halo clear of the footprint on its left and upper
# side, from one row above the ends of the block's straps, so that the rails
# cross the straps with room for a via. The rows run on past the block's
# right edge into the die margin, because the grid generator puts no via on
# a rail that lies wholly inside a block with Metal1 obstructions, whatever
# its footprint.
foreach row [$block getRows] {
    odb::dbRow_destroy $row
}
set row_x0 [expr {$keep_x0 + $offset_x + [to_dbu $row_halo_x]}]
set row_x1 [expr {[to_dbu $die_x1] - [to_dbu $row_halo_x]}]
set row_y0 [expr {$offset_y + (int(ceil(double($strap_y0) / $row_height)) + 1) * $row_height}]
set row_y1 [expr {min($keep_y1 - [to_dbu $row_halo_y], $strap_y1) + $offset_y}]
set row_sites [expr {($row_x1 - $row_x0) / $site_width}]
set row_count [expr {($row_y1 - $row_y0) / $row_height}]
for {set row 0} {$row < $row_count} {incr row} {
    odb::dbRow_create $block ROW_$row $site $row_x0 [expr {$row_y0 + $row * $row_height}] \
        [expr {$row % 2 ? "MX" : "R0"}] HORIZONTAL $row_sites $site_width
}
result rows "$row_count rows of $row_sites sites from [microns $row_x0] [microns $row_y0] um"

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# TopMetal2 straps across the die feed the block's TopMetal1 straps. The
# monitor's rails take their supply from the same straps where these cross
# the keep-out, through via stacks as the block's own rails do.
add_global_connection -net $supply_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $supply_net -ground $ground_net

set top_grid_width  6.0
set top_grid_pitch  40.0
set top_grid_offset 10.0

define_pdn_grid -name top_grid -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid top_grid -layer TopMetal2 -width $top_grid_width \
    -pitch $top_grid_pitch -offset $top_grid_offset

define_pdn_grid -name block_grid -macro -instances u_block -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid block_grid -layers {Metal1 TopMetal1} -max_columns $rail_via_columns
add_pdn_connect -grid block_grid -layers {TopMetal1 TopMetal2}

file delete -force $trial_dir/pdn_failed_vias.rpt
pdngen -failed_via_report $trial_dir/pdn_failed_vias.rpt

# Vias onto the block's straps from above and from the monitor's rails
set via_counts [dict create TopVia2 0 TopVia1 0]
foreach net [list [$block findNet $supply_net] [$block findNet $ground_net]] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} {
                continue
            }
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
            foreach via_box [$via getBoxes] {
                set name [[$via_box getTechLayer] getName]
                if {[dict exists $via_counts $name]} {
                    dict incr via_counts $name
                    break
                }
            }
        }
    }
}
result vias_from_top [dict get $via_counts TopVia2]
result stacks_from_rails [dict get $via_counts TopVia1]

# ----------------------------------------------------------------------------
# Monitor cells
# ----------------------------------------------------------------------------

# Each ring goes in a row of its own near the keep-out's lower right corner,
# close to the top's ports below and right of the block. The cells are put on
# sites here, because the layout tool's legalizer takes the block's whole
# outline as occupied and ignores its footprint. Its placement check and
# the routers read the footprint.
for {set ring 0} {$ring < $ring_count} {incr ring} {
    set row [lindex $ring_rows $ring]
    set x [expr {$row_x0 + (($keep_x1 + $offset_x - [to_dbu $ring_from_right] - $row_x0) / $site_width) * $site_width}]
    set y [expr {$row_y0 + $row * $row_height}]
    set cells [list u_ring${ring}_gate]
    for {set stage 1} {$stage <= $ring_stages} {incr stage} {
        lappend cells u_ring${ring}_inv$stage
    }
    lappend cells u_ring${ring}_out
    foreach name $cells {
        set inst [$block findInst $name]
        $inst setLocation $x $y
        $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
        $inst setPlacementStatus PLACED
        set x [expr {$x + [[$inst getMaster] getWidth] + 4 * $site_width}]
    }
}

set inside 0
set monitor_cells 0
foreach inst [$block getInsts] {
    if {$inst eq $block_inst} {
        continue
    }
    incr monitor_cells
    set box [$inst getBBox]
    if {[$box xMin] >= $keep_x0 + $offset_x && [$box xMax] <= $keep_x1 + $offset_x &&
        [$box yMin] >= $keep_y0 + $offset_y && [$box yMax] <= $keep_y1 + $offset_y} {
        incr inside
    }
}
result cells_in_keepout "$inside of $monitor_cells"

filler_placement $filler_cells
if {[catch {check_placement -verbose -report_file_name $trial_dir/top_trial_placement.rpt} message]} {
    puts "trial: placement check failed: $message"
    result check_placement FAIL
} else {
    result check_placement clean
}

# Every supply pin of the cells on the grid
set grid_faults 0
foreach net [list $supply_net $ground_net] {
    if {[catch {check_power_grid -net $net -error_file $trial_dir/pdn_[string tolower $net].rpt} message]} {
        puts "trial: power grid check of $net failed: $message"
        incr grid_faults
    }
}
result power_grid [expr {$grid_faults ? "FAIL" : "connected"}]

# ----------------------------------------------------------------------------
# Top ports
# ----------------------------------------------------------------------------

# Each block pin is brought straight out to the die edge in front of it
foreach {edge layer} {top Metal2 bottom Metal2 left Metal3} {
    set mterm [dict get $block_pins $edge]
    set box [$mterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 + $offset_x}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 + $offset_y}]
    switch $edge {
        top    { set location [list [microns $x] $die_y1] }
        bottom { set location [list [microns $x] 0] }
        left   { set location [list 0 [microns $y]] }
    }
    place_pin -pin_name [$mterm getName] -layer $layer -location $location \
        -pin_size {0.20 0.72} -force_to_die_boundary
}

# The monitor's ports below the keep-out and right of it
set x [snap [expr {$keep_x1 + $offset_x - [to_dbu 80.0]}] [to_dbu $track_pitch_x]]
place_pin -pin_name ring_enable -layer Metal2 -location [list [microns $x] 0] \
    -pin_size {0.20 0.72} -force_to_die_boundary
for {set ring 0} {$ring < $ring_count} {incr ring} {
    set y [expr {$row_y0 + [lindex $ring_rows $ring] * $row_height + $row_height / 2}]
    place_pin -pin_name ring_out$ring -layer Metal3 \
        -location [list $die_x1 [microns [snap $y [to_dbu $track_pitch_y]]]] \
        -pin_size {0.72 0.20} -force_to_die_boundary
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set_routing_layers -signal Metal2-Metal4

# Congestion is let through, so that the table gives the overflow
utl::teeStringBegin
set route_error [catch {global_route -allow_congestion -verbose} message]
set messages [utl::teeStringEnd]
if {$route_error} {
    puts "trial: global route failed: $message"
    result global_overflow "not routed"
} elseif {[regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $messages -> overflow]} {
    result global_overflow $overflow
} else {
    result global_overflow "no congestion table"
}

set drc_file $trial_dir/top_trial_drc.rpt
file delete -force $drc_file
if {[catch {detailed_route -output_drc $drc_file -verbose 1} message]} {
    puts "trial: detailed route failed: $message"
    result drc_violations "not routed"
} else {
    set violations 0
    if {[file exists $drc_file]} {
        set file [open $drc_file]
        set violations [regexp -all {violation type:} [read $file]]
        close $file
    }
    result drc_violations $violations
}

# ----------------------------------------------------------------------------
# Saving
# ----------------------------------------------------------------------------

write_def $trial_dir/top_trial.def
write_db  $trial_dir/top_trial.odb

set file [open $trial_dir/top_trial.rpt w]
dict for {name value} $results {
    puts $file [format "%-22s %s" $name $value]
}
close $file

if {[dict get $results check_placement] ne "clean" || $inside != $monitor_cells ||
    [dict get $results power_grid] ne "connected" ||
    [dict get $results global_overflow] ne "0" || [dict get $results drc_violations] ne "0"} {
    puts "TOP TRIAL FAIL"
    exit 1
}
puts "TOP TRIAL PASS"
