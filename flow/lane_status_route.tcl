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

# A net whose wire passes over a used spare cell on Metal1 or Metal2 would
# leave its pins no access, so it keeps ordinary wiring that the router may
# move, where all of it lies on the layers that the change may alter. Clock
# nets are held whatever they pass.
set dbu [$block getDbUnitsPerMicron]
set spare_margin [expr {round(1.0 * $dbu)}]
set spare_boxes {}
foreach name $routed {
    foreach iterm [[$block findNet $name] getITerms] {
        set inst [$iterm getInst]
        if {[string match spare_* [$inst getName]]} {
            set box [$inst getBBox]
            dict set spare_boxes [$inst getName] [list [expr {[$box xMin] - $spare_margin}] \
                [expr {[$box yMin] - $spare_margin}] [expr {[$box xMax] + $spare_margin}] \
                [expr {[$box yMax] + $spare_margin}]]
        }
    }
}

set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
proc over_spare {wire} {
    set over 0
    $::walker begin $wire
    while {[$::walker next $::shape]} {
        if {[$::shape isVia]} {
            set via [$::shape getTechVia]
            if {$via eq "NULL"} {
                set via [$::shape getVia]
            }
            if {[[$via getTopLayer] getName] ni {Metal2 Metal3 Metal4}} {
                return 0
            }
            continue
        }
        set layer [[$::shape getTechLayer] getName]
        if {$layer ni {Metal1 Metal2 Metal3 Metal4}} {
            return 0
        }
        if {$over || $layer ni {Metal1 Metal2}} {
            continue
        }
        dict for {name box} $::spare_boxes {
            lassign $box x0 y0 x1 y1
            if {[$::shape xMin] < $x1 && $x0 < [$::shape xMax] && [$::shape yMin] < $y1 && $y0 < [$::shape yMax]} {
                set over 1
            }
        }
    }
    return $over
}

set released {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $routed || [$net getSigType] eq "CLOCK"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && [over_spare $wire]} {
        lappend released [$net getName]
    }
}
set routed [concat $routed $released]
set file [open $out_dir/released.txt w]
puts $file [join $released \n]
close $file

set held 0
set shapes 0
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
    [llength $branch] nets joined to their wiring, [llength $released] nets over used spare cells\
    left to the router"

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
