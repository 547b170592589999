# ============================================================================
# lanes_off_route.tcl  Touched nets routed with every other net held
# ============================================================================

# A scratch session from the DEF. Every routed net is made special, so that
# the router sees its wires as fixed shapes and leaves them as they are,
# and only the touched nets are routed. Their wiring is spliced back into
# the edited DEF afterwards.
source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
set out_dir $::env(LANES_OFF_OUT)
read_def $out_dir/edit.def

set block [ord::get_db_block]
set file [open $out_dir/touched.txt]
set touched [split [string trim [read $file]] \n]
close $file

# ----------------------------------------------------------------------------
# Guides
# ----------------------------------------------------------------------------

# The global router counts the held wires as demand and finds the channels
# beside the SRAM rows full, though the touched nets' own tracks were freed
# with their wiring. Its rip-up then sent a 0.5 mm net round a 2.0 mm
# detour over the SRAMs (fast_b, net3897, 0.87 ns at a buffer's input).
# Without rip-up the guides stay direct, and the detailed router, which
# sees the real shapes, finds room in them.
lassign [split $signal_layers -] route_bottom route_top
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -verbose -allow_congestion -congestion_iterations 0

# ----------------------------------------------------------------------------
# Held nets as special wiring
# ----------------------------------------------------------------------------

set held 0
set shapes 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $touched} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
                [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            # A special box needs one even side. The router's small patches
            # can be odd in both, so such a box grows by 1 nm, which only
            # widens an obstacle of this scratch session.
            set x_max [$shape xMax]
            if {([$shape xMax] - [$shape xMin]) % 2 && ([$shape yMax] - [$shape yMin]) % 2} {
                incr x_max
            }
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                $x_max [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "lanes_off: $held nets held with $shapes shapes, [llength $touched] nets to route"

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

detailed_route -output_drc $out_dir/route_drc.rpt -bottom_routing_layer $route_bottom \
    -top_routing_layer $route_top -verbose 1

# Markers between held shapes alone come from their copy as special wiring
# (patches grown to an even side, rules of special wires) and stay in this
# session. A marker that names a touched net or a new cell counts.
set file [open $out_dir/route_drc.rpt]
set text [read $file]
close $file
set all_markers [regexp -all {violation type} $text]
set markers 0
set touched_plain [string map {\\ {}} $touched]
foreach entry [split [string map [list "violation type" \x01] $text] \x01] {
    if {![regexp {srcs:} $entry]} {
        continue
    }
    foreach {-> name} [regexp -all -inline {net:(\S+)} $entry] {
        if {[string map {\\ {}} $name] in $touched_plain || [string match *lane_enable_*_inv_* $entry]} {
            incr markers
            puts "lanes_off: marker on a touched net: [string trim $entry]"
            break
        }
    }
}
puts "lanes_off: $all_markers markers in all, $markers on touched nets or new cells"
set antenna_nets [check_antennas -report_file $out_dir/route_antennas.rpt]
puts "lanes_off: $markers router markers, $antenna_nets antenna nets"
write_def $out_dir/routed.def
if {$markers || $antenna_nets} {
    error "lanes_off: $markers router markers, $antenna_nets antenna nets after routing"
}
