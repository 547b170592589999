# ============================================================================
# pins.tcl  Port placement by edge
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage scan_swap

# Pins are given on the die edge and moved onto it by their half length,
# which the placer reports for each pin
suppress_message PPL 70

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_x1  [expr {[$die xMax] / double($dbu)}]
set die_y1  [expr {[$die yMax] / double($dbu)}]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# Port bits of a name pattern, bus bits in index order
proc ports_of {pattern} {
    set names {}
    foreach bterm [$::block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    if {![llength $names]} {
        error "pins: no port matches $pattern"
    }
    lsort -dictionary $names
}

proc snap {value grid} { expr {round($value / $grid) * $grid} }

# Spreads ports evenly over a stretch of one edge, on the layer's track grid
proc spread_pins {names side from to} {
    set count [llength $names]
    set step  [expr {($to - $from) / double($count)}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        switch $side {
            top    { set layer $::pin_layer_vertical;   set location [list [snap $along $::track_pitch_x] $::die_y1] }
            bottom { set layer $::pin_layer_vertical;   set location [list [snap $along $::track_pitch_x] 0] }
            left   { set layer $::pin_layer_horizontal; set location [list 0 [snap $along $::track_pitch_y]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# ----------------------------------------------------------------------------
# Top edge
# ----------------------------------------------------------------------------

# Column ports in lane order, each port's valid, ready and data together, and
# the clock pins at the centre between col3 and col4
set centre [expr {$core_x0 + $core_width / 2.0}]
set span   [expr {($core_width / 2.0 - $clock_pin_gap) / 4.0}]
for {set port 0} {$port < 8} {incr port} {
    set names [concat [ports_of col${port}_valid] [ports_of col${port}_ready] [ports_of col${port}_data*]]
    if {$port < 4} {
        set from [expr {$core_x0 + $port * $span}]
    } else {
        set from [expr {$centre + $clock_pin_gap + ($port - 4) * $span}]
    }
    spread_pins $names top $from [expr {$from + $span}]
}
spread_pins {clk axi_clk_en} top [expr {$centre - $clock_pin_gap / 2.0}] [expr {$centre + $clock_pin_gap / 2.0}]

# ----------------------------------------------------------------------------
# Bottom edge
# ----------------------------------------------------------------------------

# Frame port centred under the part of the bottom band that the keep-out
# leaves free
set keepout_x0 [expr {$core_x0 + (1.0 - $keepout_width_share) * $core_width}]
set names [concat [ports_of frame_data*] [ports_of frame_type*] [ports_of frame_valid] [ports_of frame_ready]]
set frame_centre [expr {($core_x0 + $keepout_x0) / 2.0}]
set frame_half   [expr {[llength $names] * $frame_pin_pitch / 2.0}]
spread_pins $names bottom [expr {$frame_centre - $frame_half}] [expr {$frame_centre + $frame_half}]

# ----------------------------------------------------------------------------
# Left edge
# ----------------------------------------------------------------------------

# The SRAMs sit flush with the left side of the core, so ports face only the
# bottom band, the middle channel and the top band
set spans {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box xMin] <= [$core xMin] + $dbu} {
        lappend spans [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
set segments {}
set from $core_y0
foreach span [lsort -real -index 0 $spans] {
    lassign $span low high
    lappend segments [list [expr {$from + $left_pin_margin}] [expr {$low - $macro_halo}]]
    set from [expr {$high + $macro_halo}]
}
lappend segments [list [expr {$from + $left_pin_margin}] [expr {$core_y1 - $left_pin_margin}]]
if {[llength $segments] != 3} {
    error "pins: the left edge has [llength $segments] stretches beside the SRAMs, expected 3"
}
lassign $segments bottom middle top

# Readout request and AXI beside the bottom band, where their units sit,
# and the scan pins by band, as the chains are stitched from the bottom up
proc scan_pins {chains} {
    set names {}
    foreach chain $chains {
        lappend names "$::scan_input_ports\[$chain\]" "$::scan_output_ports\[$chain\]"
    }
    return $names
}
spread_pins [concat [ports_of rdo_*] [ports_of s_axi_*] [scan_pins {0 1}]] left {*}$bottom
spread_pins [concat [ports_of rst_n] [ports_of test_mode] [ports_of $scan_enable_port] \
    [scan_pins {2 3}]] left {*}$middle
spread_pins [scan_pins {4 5}] left {*}$top

# Every port placed
foreach bterm [$block getBTerms] {
    if {![llength [$bterm getBPins]]} {
        error "pins: port [$bterm getName] has no place"
    }
}

save_stage pins
