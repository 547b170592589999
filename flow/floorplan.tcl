# ============================================================================
# floorplan.tcl  Outline, keep-out, rows and SRAM placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

proc snap_down {value grid} { expr {floor($value / $grid + 1e-6) * $grid} }
proc snap_up   {value grid} { expr {ceil($value / $grid - 1e-6) * $grid} }
proc to_dbu    {value}      { expr {round($value * $::dbu)} }

read_views 1
read_verilog $::env(FLOW_NETLIST)
link_design $design_name
read_constraints

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The core holds cells and SRAMs at the target utilization, keep-out
# included. Height is rounded to rows first, then the width takes the rest
# of the area, so the aspect ratio moves rather than the utilization.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area   [expr {($cell_area + $macro_area) / $target_utilization}]
set core_height [snap_up [expr {sqrt($core_area / $aspect_ratio)}] $row_height]
set core_width  [snap_up [expr {$core_area / $core_height}] $site_width]

# A row of SRAMs holds four macros and three vertical channels, through
# which the data crosses the row on Metal2 and Metal4. Where the outline of
# the target aspect ratio is too narrow for channels of the least width, the
# core is widened at the same area, up to the largest aspect ratio allowed.
# Beyond that the two narrow macros meet in the middle and two channels
# remain.
set sram_map_master [[ord::get_db] findMaster [lindex $sram_masters 0]]
set sram_tot_master [[ord::get_db] findMaster [lindex $sram_masters 1]]
set map_width    [expr {[$sram_map_master getWidth] / double($dbu)}]
set tot_width    [expr {[$sram_tot_master getWidth] / double($dbu)}]
set macro_height [expr {[$sram_tot_master getHeight] / double($dbu)}]
set row_width    [expr {2.0 * ($map_width + $tot_width)}]

set channel_count 3
set least_width   [expr {$row_width + 3.0 * ($min_channel_width + $site_width)}]
if {$core_width < $least_width} {
    set wide_width  [snap_up $least_width $site_width]
    set wide_height [snap_up [expr {$core_area / $wide_width}] $row_height]
    if {$wide_width / $wide_height <= $max_aspect_ratio} {
        set core_width  $wide_width
        set core_height $wide_height
    } else {
        set channel_count 2
    }
}

# The outline was fixed at RTL freeze, from the computation above
if {[llength $frozen_core_size] == 2} {
    lassign $frozen_core_size core_width core_height
    set channel_count 3
}

set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1  [expr {$core_x1 + $core_margin_x}]
set die_y1  [expr {$core_y1 + $core_margin_y}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks $top_track_layer -x_offset $top_track_offset -x_pitch $top_track_pitch \
    -y_offset $top_track_offset -y_pitch $top_track_pitch

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

set keepout_x0 [expr {$core_x0 + [snap_down [expr {(1.0 - $keepout_width_share) * $core_width}] $site_width]}]
set keepout_y1 [expr {$core_y0 + [snap_up [expr {$keepout_height_share * $core_height}] $row_height]}]

# The monitor's own size, where the outline no longer gives it by shares
if {[llength $keepout_size] == 2} {
    lassign $keepout_size keepout_width keepout_height
    set keepout_x0 [expr {$core_x1 - [snap_up $keepout_width $site_width]}]
    set keepout_y1 [expr {$core_y0 + [snap_up $keepout_height $row_height]}]
}

# Rows that reach the keep-out end at its left side
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [to_dbu $keepout_y1] || [$box xMax] <= [to_dbu $keepout_x0]} {
        continue
    }
    set name    [$row getName]
    set origin  [$row getOrigin]
    set orient  [$row getOrient]
    set spacing [$row getSpacing]
    set sites   [expr {([to_dbu $keepout_x0] - [lindex $origin 0]) / $spacing}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
}

# No cells in the corner, and no Metal1 to Metal4 wiring out to the die edge
odb::dbBlockage_create $block [to_dbu $keepout_x0] [to_dbu $core_y0] [to_dbu $core_x1] [to_dbu $keepout_y1]
foreach layer_name $keepout_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] \
        [to_dbu $keepout_x0] 0 [to_dbu $die_x1] [to_dbu $keepout_y1]
}

# ----------------------------------------------------------------------------
# SRAM placement
# ----------------------------------------------------------------------------

# Each lane owns one 256x32 (map) and one 256x64 (ToT) macro. In each half
# of a row the wide macro sits flush with the core side and the narrow one
# on the inner side, so that the channels of rows A and B line up.
set free_width [expr {$core_width - $row_width}]
if {$channel_count == 3} {
    set channel_width [snap_down [expr {$free_width / 3.0}] $site_width]
} else {
    set channel_width [snap_down [expr {($free_width - 2.0 * $macro_halo) / 2.0}] $site_width]
}
if {$channel_width < $min_channel_width} {
    error "floorplan: channels of $channel_width um between SRAMs, below $min_channel_width um"
}

set row_y(B) [expr {$keepout_y1 + [snap_up $macro_halo $row_height]}]
set row_y(A) [expr {$core_y0 + [snap_down [expr {$core_y1 - $top_band_height - $macro_height - $core_y0}] $row_height]}]
set middle_height [expr {$row_y(A) - $row_y(B) - $macro_height}]

# Row B macros that do not stand over the keep-out may come down by so
# many rows, which the middle channel gains and the bottom band loses
set row_b_low [expr {$row_y(B) - [snap_down $row_b_drop $row_height]}]
if {$middle_height < $min_middle_height} {
    error "floorplan: middle channel of $middle_height um, below $min_middle_height um"
}

set macro_x(left,tot)  $core_x0
set macro_x(left,map)  [expr {$core_x0 + [snap_up [expr {$tot_width + $channel_width}] $site_width]}]
set macro_x(right,tot) [expr {$core_x0 + [snap_down [expr {$core_width - $tot_width}] $site_width]}]
set macro_x(right,map) [expr {$core_x0 + [snap_down [expr {$core_width - $tot_width - $channel_width - $map_width}] $site_width]}]

set sram_insts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {![regexp {g_lane\\?\[(\d+)\\?\]} $name -> lane]} {
        error "floorplan: macro $name belongs to no lane"
    }
    set kind [expr {[$inst getMaster] eq $sram_tot_master ? "tot" : "map"}]
    set row  [dict get $lane_row $lane]
    set half [dict get $lane_half $lane]
    set orientation [dict get $row_orientation $row]
    set macro_y $row_y($row)
    set macro_width [expr {[$inst getMaster] eq $sram_tot_master ? $tot_width : $map_width}]
    if {$row eq "B" && $macro_x($half,$kind) + $macro_width <= $keepout_x0 - $macro_halo} {
        set macro_y $row_b_low
    }
    place_macro -macro_name $name -location [list $macro_x($half,$kind) $macro_y] \
        -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    lappend sram_insts $inst
    set macro_low($name) $macro_y
    puts [format "macro %-45s lane %d row %s %-5s %s at %.2f %.2f" \
        $name $lane $row $half $orientation $macro_x($half,$kind) $macro_y]
}
if {[llength $sram_insts] != 8} {
    error "floorplan: found [llength $sram_insts] SRAMs, expected 8"
}

# Halos and channels
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The vertical channels carry the data across each row, so the placer may
# fill them only thinly.
foreach row {A B} {
    set y0 [to_dbu $row_y($row)]
    set y1 [to_dbu [expr {$row_y($row) + $macro_height}]]
    set edges [list \
        [expr {$macro_x(left,tot) + $tot_width}]   $macro_x(left,map) \
        [expr {$macro_x(left,map) + $map_width}]   $macro_x(right,map) \
        [expr {$macro_x(right,map) + $map_width}]  $macro_x(right,tot)]
    foreach {x0 x1} $edges {
        if {$x1 - $x0 <= 2.0 * $macro_halo} {
            continue
        }
        # A channel beside a lowered macro reaches down with it, and one
        # between two lowered macros may end at their top
        if {$row eq "B" && $x0 < $keepout_x0 - $macro_halo} {
            set y0 [to_dbu $row_b_low]
            set right_width [expr {$x1 == $macro_x(right,tot) ? $tot_width : $map_width}]
            if {$lowered_channel_top && $x1 + $right_width <= $keepout_x0 - $macro_halo} {
                set y1 [to_dbu [expr {$row_b_low + $macro_height}]]
            }
        }
        set channel [odb::dbBlockage_create $block [to_dbu [expr {$x0 + $macro_halo}]] $y0 \
            [to_dbu [expr {$x1 - $macro_halo}]] $y1]
        $channel setMaxDensity [expr {100.0 * [dict get $channel_density $row]}]
    }
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every macro inside the core, on the manufacturing grid, clear of the
# keep-out and of every other macro
set grid [$tech getManufacturingGrid]
set core_box [$block getCoreArea]
foreach inst $sram_insts {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
        [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
        error "floorplan: macro $name leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "floorplan: macro $name is off the manufacturing grid"
    }
    if {[$box xMax] > [to_dbu $keepout_x0] && [$box yMin] < [to_dbu $keepout_y1]} {
        error "floorplan: macro $name reaches the keep-out"
    }
    foreach other $sram_insts {
        if {$other eq $inst} {
            continue
        }
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] &&
            [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            error "floorplan: macros $name and [$other getName] overlap"
        }
    }
}

set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set report [open $build_dir/floorplan.rpt w]
puts $report [format "die_um           %.2f %.2f" $die_x1 $die_y1]
puts $report [format "core_um          %.2f %.2f %.2f %.2f" $core_x0 $core_y0 $core_x1 $core_y1]
puts $report [format "keepout_um       %.2f %.2f %.2f %.2f" $keepout_x0 $core_y0 $core_x1 $keepout_y1]
puts $report [format "cell_area_um2    %.1f" $cell_area]
puts $report [format "macro_area_um2   %.1f" $macro_area]
puts $report [format "utilization      %.4f" $utilization]
puts $report [format "aspect_ratio     %.3f" [expr {$core_width / $core_height}]]
puts $report [format "channels         %d" $channel_count]
puts $report [format "channel_um       %.2f" $channel_width]
puts $report [format "middle_um        %.2f" $middle_height]
puts $report [format "row_b_low_um     %.2f" $row_b_low]
close $report
puts [format "floorplan: core %.2f x %.2f um, utilization %.2f%%" $core_width $core_height [expr {100 * $utilization}]]

check_constraints $build_dir/floorplan_constraints.rpt

save_stage floorplan
