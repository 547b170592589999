# ============================================================================
# read_register_pins.tcl  Read registers placed at their SRAM data pins
# ============================================================================

# Each read register is put on a legal site in the rows just beyond its
# macro's halo on the pin edge, at the x of the data pin that drives it, and
# held there as FIRM through global placement, so that the placer pulls the
# first encoder stage to it. place.tcl frees them once placement is legal.

source [file join [file dirname [info script]] read_registers.tcl]

set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set halo_dbu    [expr {round($macro_halo * $dbu)}]
set site_width  [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height  [[[lindex [$block getRows] 0] getSite] getHeight]

# ----------------------------------------------------------------------------
# Rows of the band beside each macro's pin edge
# ----------------------------------------------------------------------------

# Rows whose whole height lies within the band and that overlap the macro
# in x, nearest the macro first, as {distance y x_min x_max orientation}
proc band_rows {macro depth} {
    set box [$macro getBBox]
    set pins_up [expr {[$macro getOrient] eq "MX"}]
    if {$pins_up} {
        set band_y0 [expr {[$box yMax] + $::halo_dbu}]
        set band_y1 [expr {$band_y0 + $depth * $::row_height}]
    } else {
        set band_y1 [expr {[$box yMin] - $::halo_dbu}]
        set band_y0 [expr {$band_y1 - $depth * $::row_height}]
    }
    set rows {}
    foreach row [$::block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] < $band_y0 || [$row_box yMax] > $band_y1} {
            continue
        }
        if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
            continue
        }
        set distance [expr {$pins_up ? [$row_box yMin] - $band_y0 : $band_y1 - [$row_box yMax]}]
        lappend rows [list $distance [$row_box yMin] [$row_box xMin] [$row_box xMax] [$row getOrient]]
    }
    lsort -integer -index 0 $rows
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set lanes [lane_registers]
set placed 0
set read_register_insts {}
dict for {lane groups} $lanes {
    foreach macro [dict get $groups macros] {

        # Registers of this macro with the x of their pin, left to right
        set wanted {}
        foreach inst [dict get $groups read] {
            set pin [driving_macro_pin $inst]
            if {$pin eq "" || [$pin getInst] ne $macro} {
                continue
            }
            lappend wanted [list [lindex [$pin getAvgXY] 1] $inst]
        }
        set wanted [lsort -integer -index 0 $wanted]

        set rows [band_rows $macro $read_register_rows]
        if {![llength $rows]} {
            error "read registers: no rows beside [$macro getName]"
        }
        set free {}
        foreach row $rows {
            lappend free [lindex $row 2]
        }

        # Each register goes to the row where it lands nearest its pin,
        # rows nearer the macro winning ties
        foreach entry $wanted {
            lassign $entry pin_x inst
            set width [[$inst getMaster] getWidth]
            set best ""
            for {set index 0} {$index < [llength $rows]} {incr index} {
                lassign [lindex $rows $index] distance y x_min x_max orient
                set x [expr {$pin_x - $width / 2}]
                set x [expr {$x_min + (($x - $x_min + $site_width - 1) / $site_width) * $site_width}]
                set x [expr {max($x, [lindex $free $index])}]
                if {$x + $width > $x_max} {
                    continue
                }
                set cost [expr {abs($x + $width / 2 - $pin_x) + $distance}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $index $x $y $orient]
                }
            }
            if {$best eq ""} {
                error "read registers: no room beside [$macro getName] for [$inst getName]"
            }
            lassign $best cost index x y orient
            lset free $index [expr {$x + $width}]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            lappend read_register_insts $inst
            incr placed
        }
    }
}
puts "read registers: $placed placed at their SRAM data pins"
