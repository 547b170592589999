# ============================================================================
# row_crossings.tcl  Signal nets across each SRAM row
# ============================================================================
#
# Run as a script of the layout tool, with ROW_CROSSINGS_DEF naming a placed
# or routed layout. A net crosses a row when it has pins on both sides of the
# row's centre line, so a pin on the row's own macros counts on the side of
# the edge that it faces. Each lane's read and encoder registers are counted
# in the bands above, between and below the rows.

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow read_registers.tcl]

if {![info exists ::env(ROW_CROSSINGS_DEF)] || ![file readable $::env(ROW_CROSSINGS_DEF)]} {
    error "ROW_CROSSINGS_DEF must name a readable layout"
}

foreach lib $slow_libs {
    read_liberty $lib
}
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(ROW_CROSSINGS_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Macro rows
# ----------------------------------------------------------------------------

set macros {}
set spans  {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lappend macros $inst
    dict lappend spans [list [$box yMin] [$box yMax]] $inst
}
if {[dict size $spans] != 2} {
    error "expected two macro rows, found [dict size $spans] ([llength $macros] macros)"
}

# Row A is the upper one
set rows [lsort -integer -decreasing -index 0 [dict keys $spans]]
set row_names {A B}
foreach name $row_names span $rows {
    lassign $span y0 y1
    set row_y0($name)  $y0
    set row_y1($name)  $y1
    set row_mid($name) [expr {($y0 + $y1) / 2}]
}

# ----------------------------------------------------------------------------
# Nets across the rows
# ----------------------------------------------------------------------------

proc pin_heights {net} {
    set heights {}
    foreach iterm [$net getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        lappend heights [lindex [$iterm getAvgXY] 2]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend heights [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return $heights
}

foreach name $row_names {
    set crossings($name) 0
}
set signal_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set heights [pin_heights $net]
    if {[llength $heights] < 2} {
        continue
    }
    incr signal_nets
    set low  [tcl::mathfunc::min {*}$heights]
    set high [tcl::mathfunc::max {*}$heights]
    foreach name $row_names {
        if {$low < $row_mid($name) && $high > $row_mid($name)} {
            incr crossings($name)
        }
    }
}

# ----------------------------------------------------------------------------
# Read and encoder registers by band
# ----------------------------------------------------------------------------

# Bands: above row A, the middle channel, below row B
proc band {y} {
    if {$y > $::row_mid(A)} {
        return top
    }
    if {$y < $::row_mid(B)} {
        return bottom
    }
    return middle
}

puts "layout      $::env(ROW_CROSSINGS_DEF)"
puts "signal nets $signal_nets"
foreach name $row_names {
    puts [format "row %s       %7.2f to %7.2f um, crossed by %d nets" $name \
        [expr {$row_y0($name) / double($dbu)}] [expr {$row_y1($name) / double($dbu)}] $crossings($name)]
}
puts [format "%-24s %6s %6s %6s" registers top middle bottom]
dict for {lane found} [lane_registers] {
    foreach {kind label} {read read stage encoder} {
        set count [dict create top 0 middle 0 bottom 0]
        foreach inst [dict get $found $kind] {
            set box [$inst getBBox]
            dict incr count [band [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        puts [format "lane %d %-17s %6d %6d %6d" $lane $label \
            [dict get $count top] [dict get $count middle] [dict get $count bottom]]
    }
}
