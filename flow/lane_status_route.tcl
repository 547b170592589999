# ============================================================================
# lane_status_route.tcl  New wiring routed on Metal1 to Metal4 only
# ============================================================================

# A scratch session from the edited DEF. Every net that the change leaves
# as it was is made special, so that the router sees its wires as fixed
# shapes. Nets that only gain a load keep their wiring as ordinary wiring,
# so the router joins the new pin to it and leaves the rest in place. The
# other changed nets lost their wiring in the edit and are routed whole.
source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
set out_dir $::env(LANE_STATUS_OUT)
read_def $out_dir/edit.def

set block [ord::get_db_block]

proc read_names {path} {
    set file [open $path]
    set names [split [string trim [read $file]] \n]
    close $file
    return $names
}
set reroute [read_names $out_dir/reroute.txt]
set branch  [read_names $out_dir/branch.txt]
set routed  [concat $reroute $branch]

# ----------------------------------------------------------------------------
# Guides
# ----------------------------------------------------------------------------

# Without rip-up the guides stay direct, as in the lanes-off change, and
# the detailed router finds room in them among the real shapes. Mask layers
# from Via4 up must not change, so the new wiring stops at Metal4.
set route_bottom Metal1
set route_top    Metal4
set_routing_layers -signal Metal2-$route_top -clock $clock_layers
global_route -verbose -allow_congestion -congestion_iterations 0

# ----------------------------------------------------------------------------
# Held nets as special wiring
# ----------------------------------------------------------------------------

set held 0
set shapes 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $routed} {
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
            # A special box needs one even side; a patch odd in both grows
            # by 1 nm, which only widens an obstacle of this session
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
puts "lane_status: $held nets held with $shapes shapes, [llength $reroute] nets routed whole,\
    [llength $branch] nets joined to their wiring"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Antenna faults are cured by bridges alone, and no repeater may be added.
# The options that say so, and leave timing out of the route, come from the
# tool settings.
set route_options $::env(FLOW_ROUTE_METAL_ONLY)
set cells_before [llength [$block getInsts]]
detailed_route -output_drc $out_dir/route_drc.rpt -bottom_routing_layer $route_bottom \
    -top_routing_layer $route_top {*}$route_options -verbose 1

# The held shapes leave markers of their own, so the route does not close
# and its cure of antennas at the end does not run. Long Metal3 runs into a
# repeater's input then break the ratio, and bridges on Metal4 cure them.
repair_antennas -jumper_only
detailed_route -output_drc $out_dir/route_drc.rpt -bottom_routing_layer $route_bottom \
    -top_routing_layer $route_top {*}$route_options -verbose 1
set cells_after [llength [$block getInsts]]
if {$cells_after != $cells_before} {
    error "lane_status: routing changed the cell count from $cells_before to $cells_after"
}

# Markers between held shapes alone come from their copy as special wiring
# and stay in this session. A marker that names a changed net counts.
set file [open $out_dir/route_drc.rpt]
set text [read $file]
close $file
set all_markers [regexp -all {violation type} $text]
set markers 0
set routed_plain [string map {\\ {}} $routed]
foreach entry [split [string map [list "violation type" \x01] $text] \x01] {
    if {![regexp {srcs:} $entry]} {
        continue
    }
    foreach {-> name} [regexp -all -inline {net:(\S+)} $entry] {
        if {[string map {\\ {}} $name] in $routed_plain} {
            incr markers
            puts "lane_status: marker on a changed net: [string trim $entry]"
            break
        }
    }
}
puts "lane_status: $all_markers markers in all, $markers on changed nets"
set antenna_nets [check_antennas -report_file $out_dir/route_antennas.rpt]
puts "lane_status: $markers router markers, $antenna_nets antenna nets"
write_def $out_dir/routed.def
if {$markers || $antenna_nets} {
    error "lane_status: $markers router markers, $antenna_nets antenna nets after routing"
}
