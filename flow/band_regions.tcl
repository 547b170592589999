# ============================================================================
# band_regions.tcl  Placement regions of the middle channel and bottom band
# ============================================================================

# Sourced by place.tcl ahead of global placement. The cells of each unit go
# to the band that the floorplan gives it, as the band file lists them: the
# column merges to the top band, the write side, lane control, read
# registers and first encoder stage to the middle channel, and the later
# encoder stage, packers and shared units below row B. The placer closes a
# region that holds cells to every other cell, buffers of its own included,
# so the top band and the channels of row A are no region and take the
# cells of none. Each row B macro's column, out to the middle of its
# channels, gives one box to each region, so that the lowered macros give
# the middle channel its extra height.

set block [ord::get_db_block]
set core  [$block getCoreArea]

set row_a_bottom {}
set row_b_macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {[$inst getOrient] eq "MX"} {
        lappend row_b_macros [list [[$inst getBBox] xMin] $inst]
    } else {
        set row_a_bottom [[$inst getBBox] yMin]
    }
}
set row_b_macros [lmap item [lsort -integer -index 0 $row_b_macros] {lindex $item 1}]
if {[llength $row_b_macros] != 4 || $row_a_bottom eq ""} {
    error "band regions: found [llength $row_b_macros] macros in row B, expected 4, and row A"
}

set regions(middle) [odb::dbRegion_create $block band_middle]
set regions(lower)  [odb::dbRegion_create $block band_lower]
for {set index 0} {$index < 4} {incr index} {
    set box [[lindex $row_b_macros $index] getBBox]
    if {$index == 0} {
        set x0 [$core xMin]
    } else {
        set x0 [expr {([[[lindex $row_b_macros [expr {$index - 1}]] getBBox] xMax] + [$box xMin]) / 2}]
    }
    if {$index == 3} {
        set x1 [$core xMax]
    } else {
        set x1 [expr {([$box xMax] + [[[lindex $row_b_macros [expr {$index + 1}]] getBBox] xMin]) / 2}]
    }
    odb::dbBox_create $regions(middle) $x0 [$box yMax] $x1 $row_a_bottom
    odb::dbBox_create $regions(lower) $x0 [$core yMin] $x1 [$box yMin]
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

foreach band {middle lower} {
    $regions($band) setRegionType INCLUSIVE
    set band_group($band) [odb::dbGroup_create $regions($band) band_$band]
}
set counts [dict create top 0 middle 0 lower 0]
set file [open $::env(FLOW_BAND_GROUPS)]
while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} {
        continue
    }
    lassign $line band name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "band regions: no cell $name"
    }
    if {$band ne "top"} {
        $band_group($band) addInst $inst
    }
    dict incr counts $band
}
close $file
puts "band regions: [dict get $counts top] cells in the top band, [dict get $counts middle] in the middle\
    channel, [dict get $counts lower] below row B"
