# ============================================================================
# read_regions.tcl  Fences for each lane's read and encoder stage
# ============================================================================

source [file join [file dirname [info script]] read_registers.tcl]

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set core_y0    [[$block getCoreArea] yMin]
set row_pitch  [[[lindex [$block getRows] 0] getBBox] dy]
set halo       [expr {round($macro_halo * $dbu)}]

# ----------------------------------------------------------------------------
# Strips at the data pins
# ----------------------------------------------------------------------------

# Each lane gets one strip under each of its SRAMs, just beyond the halo on
# the edge that holds the data outputs. The vertical channel between the two
# macros stays open for the nets that cross the row. The strips are whole
# rows deep, enough for the read registers and the first encoder stage at
# the fence density.
dict for {lane found} [lane_registers] {
    set macros [dict get $found macros]
    foreach kind {read stage} {
        if {![llength [dict get $found $kind]]} {
            error "read regions: lane $lane has no $kind registers"
        }
    }
    set members [concat [dict get $found read] [dict get $found stage]]

    set area 0.0
    foreach inst $members {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
    set width [tcl::mathop::+ {*}[lmap macro $macros {[$macro getBBox] dx}]]
    set rows  [expr {int(ceil($area / $width / $read_region_density / $row_pitch))}]
    set depth [expr {$rows * $row_pitch}]

    set region [odb::dbRegion_create $block read_lane$lane]
    $region setRegionType $read_region_type
    foreach macro $macros {
        set box [$macro getBBox]
        set pin_y {}
        foreach iterm [$macro getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend pin_y [lindex [$iterm getAvgXY] 2]
            }
        }
        set pin_mean [expr {[tcl::mathop::+ {*}$pin_y] / [llength $pin_y]}]
        if {$pin_mean < ([$box yMin] + [$box yMax]) / 2} {
            set y1 [expr {$core_y0 + (([$box yMin] - $halo - $core_y0) / $row_pitch) * $row_pitch}]
            set y0 [expr {$y1 - $depth}]
        } else {
            set y0 [expr {$core_y0 + (([$box yMax] + $halo - $core_y0 + $row_pitch - 1) / $row_pitch) * $row_pitch}]
            set y1 [expr {$y0 + $depth}]
        }
        odb::dbBox_create $region [$box xMin] $y0 [$box xMax] $y1
        puts [format "read region lane %d: %.2f %.2f %.2f %.2f um" $lane \
            [expr {[$box xMin] / double($dbu)}] [expr {$y0 / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {$y1 / double($dbu)}]]
    }

    set group [odb::dbGroup_create $region read_lane$lane]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "read region lane %d: %d read and %d encoder registers, %d rows, %.0f%% full" \
        $lane [llength [dict get $found read]] [llength [dict get $found stage]] \
        $rows [expr {100.0 * $area / ($width * double($depth))}]]
}
