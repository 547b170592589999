# ============================================================================
# band_regions.tcl  Placement regions above and below macro row B
# ============================================================================

# Sourced by place.tcl ahead of global placement. The cells of each unit go
# to the band that the floorplan gives it, as the band file lists them: the
# write side, lane control, read registers and first encoder stage above
# row B, the later encoder stage, packers and shared units below it. Each
# row B macro's column, out to the middle of its channels, makes one box of
# each region, so that the lowered macros give the middle channel its
# extra height.

set block [ord::get_db_block]
set core  [$block getCoreArea]

set row_b_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MX"} {
        lappend row_b_macros [list [[$inst getBBox] xMin] $inst]
    }
}
set row_b_macros [lmap item [lsort -integer -index 0 $row_b_macros] {lindex $item 1}]
if {[llength $row_b_macros] != 4} {
    error "band regions: found [llength $row_b_macros] macros in row B, expected 4"
}

set lower [odb::dbRegion_create $block band_lower]
$lower setRegionType INCLUSIVE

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
    odb::dbBox_create $lower $x0 [$core yMin] $x1 [$box yMin]
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

set band_group [odb::dbGroup_create $lower band_lower]
set counts(upper) 0
set counts(lower) 0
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
    if {$band eq "lower"} {
        $band_group addInst $inst
    }
    incr counts($band)
}
close $file
puts "band regions: $counts(upper) cells above row B, $counts(lower) below"

