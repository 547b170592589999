# ============================================================================
# check_floorplan.tcl  Placed design against floorplan and scan targets
# ============================================================================
#
# Run as a script of the layout tool, with CHECK_FLOORPLAN_DEF
# and CHECK_PLACED_DEF naming the two layouts.

source [file join [file dirname [info script]] .. flow settings.tcl]

set failures {}

proc fail {text} {
    lappend ::failures $text
    puts "FAIL  $text"
}

proc overlaps {box x0 y0 x1 y1} {
    expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}
}

proc side_of {box} {
    if {[$box xMin] == [$::die xMin]} { return left }
    if {[$box xMax] == [$::die xMax]} { return right }
    if {[$box yMin] == [$::die yMin]} { return bottom }
    if {[$box yMax] == [$::die yMax]} { return top }
    return inside
}

proc pin_box {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
        error "port $name has no pin"
    }
    return [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
}

proc signal_ports {} {
    set bterms {}
    foreach bterm [$::block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            lappend bterms $bterm
        }
    }
    return $bterms
}

proc ports_matching {pattern} {
    set names {}
    foreach bterm [signal_ports] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return $names
}

# Buffers and inverters that repair puts on a net; 1 for an inverter
proc repeater_kind {inst} {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        return 0
    }
    if {[string match sg13g2_inv_* $master]} {
        return 1
    }
    return ""
}

# Loads of a net seen through repeaters, each with its inversion
proc loads_of {net {inverted 0}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set kind [repeater_kind $inst]
        if {$kind eq ""} {
            lappend loads [list $iterm $inverted]
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend loads {*}[loads_of [$output getNet] [expr {$inverted ^ $kind}]]
            }
        }
    }
    return $loads
}

# Ports reached from a net through repeaters, each with its inversion
proc ports_through {net {inverted 0}} {
    set ports {}
    foreach bterm [$net getBTerms] {
        lappend ports [list [$bterm getName] $inverted]
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
            continue
        }
        set kind [repeater_kind $inst]
        if {$kind eq ""} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend ports {*}[ports_through [$output getNet] [expr {$inverted ^ $kind}]]
            }
        }
    }
    return $ports
}

if {[catch {

    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_def $::env(CHECK_PLACED_DEF)

    set db    [ord::get_db]
    set tech  [ord::get_db_tech]
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set core  [$block getCoreArea]
    set core_width  [expr {[$core dx] / double($dbu)}]
    set core_height [expr {[$core dy] / double($dbu)}]

    # ------------------------------------------------------------------------
    # Utilization at the floorplan
    # ------------------------------------------------------------------------

    # The floorplan DEF is read as text, since one session holds one block
    set file [open $::env(CHECK_FLOORPLAN_DEF)]
    set text [read $file]
    close $file
    regexp {DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $text -> x0 y0 x1 y1
    if {$x0 != [$die xMin] || $y0 != [$die yMin] || $x1 != [$die xMax] || $y1 != [$die yMax]} {
        fail "die of the floorplan and of the placed design differ"
    }
    set area 0.0
    set listed 0
    set section [string range $text [string first "\nCOMPONENTS " $text] [string first "\nEND COMPONENTS" $text]]
    foreach {-> master_name} [regexp -all -inline -line {^\s*- \S+ (\S+)} $section] {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "floorplan master $master_name is unknown"
        }
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        incr listed
    }
    if {!$listed} {
        error "floorplan DEF lists no cells"
    }
    set utilization [expr {$area / ($core_width * $core_height)}]
    puts [format "utilization at floorplan  %.2f%% of %d cells" [expr {100 * $utilization}] $listed]

    # A revision on the released outline may name the utilization that its
    # own netlist gives there
    if {[info exists ::env(CHECK_TARGET_UTILIZATION)]} {
        set target_utilization $::env(CHECK_TARGET_UTILIZATION)
    }
    if {abs($utilization - $target_utilization) > $utilization_tolerance} {
        fail [format "utilization %.2f%% is off %.0f%% by more than %.0f points" \
            [expr {100 * $utilization}] [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
    }

    # ------------------------------------------------------------------------
    # Keep-out
    # ------------------------------------------------------------------------

    set grid_x [expr {round([[lindex [$block getRows] 0] getSpacing])}]
    set row_y  [expr {[[[lindex [$block getRows] 0] getSite] getHeight]}]
    set keep_x0 [expr {[$core xMin] + int(floor((1.0 - $keepout_width_share) * [$core dx] / $grid_x + 1e-6)) * $grid_x}]
    set keep_y1 [expr {[$core yMin] + int(ceil($keepout_height_share * [$core dy] / $row_y - 1e-6)) * $row_y}]
    if {[llength $keepout_size] == 2} {
        set keep_units [[ord::get_db_block] getDbUnitsPerMicron]
        set keep_x0 [expr {[$core xMax] - int(ceil([lindex $keepout_size 0] * $keep_units / $grid_x - 1e-6)) * $grid_x}]
        set keep_y1 [expr {[$core yMin] + int(ceil([lindex $keepout_size 1] * $keep_units / $row_y - 1e-6)) * $row_y}]
    }
    set keep_x1 [$core xMax]
    set keep_y0 [$core yMin]
    puts [format "keep-out  %.2f %.2f  %.2f %.2f um" [expr {$keep_x0 / double($dbu)}] [expr {$keep_y0 / double($dbu)}] \
        [expr {$keep_x1 / double($dbu)}] [expr {$keep_y1 / double($dbu)}]]

    foreach inst [$block getInsts] {
        if {[$inst isPlaced] && [overlaps [$inst getBBox] $keep_x0 $keep_y0 $keep_x1 $keep_y1]} {
            fail "cell [$inst getName] lies in the keep-out"
        }
    }
    foreach row [$block getRows] {
        if {[overlaps [$row getBBox] $keep_x0 $keep_y0 $keep_x1 $keep_y1]} {
            fail "row [$row getName] reaches into the keep-out"
        }
    }

    set low_layers {}
    foreach name $keepout_layers {
        lappend low_layers [$tech findLayer $name]
    }
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            error "net [$net getName] is routed, and routed wires are not read here"
        }
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {![overlaps $shape $keep_x0 $keep_y0 $keep_x1 $keep_y1]} {
                    continue
                }
                if {[$shape isVia]} {
                    set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
                    set layers [list [$via getBottomLayer] [$via getTopLayer]]
                } else {
                    set layers [list [$shape getTechLayer]]
                }
                foreach layer $layers {
                    if {$layer in $low_layers} {
                        fail "[$net getName] has a shape on [$layer getName] in the keep-out"
                    }
                }
            }
        }
    }
    foreach bterm [signal_ports] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] in $low_layers && [overlaps $box $keep_x0 0 [$die xMax] $keep_y1]} {
                    fail "pin [$bterm getName] lies beside the keep-out"
                }
            }
        }
    }

    # ------------------------------------------------------------------------
    # Pin sides
    # ------------------------------------------------------------------------

    set expected_sides {
        top    {col* clk axi_clk_en}
        bottom {frame_*}
        left   {rdo_* s_axi_* rst_n test_mode scan_en scan_in* scan_out*}
    }
    set sided 0
    dict for {side patterns} $expected_sides {
        foreach pattern $patterns {
            set names [ports_matching $pattern]
            if {![llength $names]} {
                fail "no port matches $pattern"
            }
            foreach name $names {
                incr sided
                set found [side_of [pin_box $name]]
                if {$found ne $side} {
                    fail "port $name is on the $found edge, not the $side edge"
                }
            }
        }
    }
    if {$sided != [llength [signal_ports]]} {
        fail "[expr {[llength [signal_ports]] - $sided}] ports have no expected edge"
    }

    # Column ports in order, the clock pins between col3 and col4
    set previous_right -1
    for {set port 0} {$port < 8} {incr port} {
        set xs [lmap name [ports_matching col${port}_*] { [pin_box $name] xMin }]
        set left  [tcl::mathfunc::min {*}$xs]
        set right [tcl::mathfunc::max {*}$xs]
        if {$left <= $previous_right} {
            fail "col$port does not follow col[expr {$port - 1}] on the top edge"
        }
        set previous_right $right
        set edge($port) [list $left $right]
    }
    foreach name {clk axi_clk_en} {
        set x [[pin_box $name] xMin]
        if {$x <= [lindex $edge(3) 1] || $x >= [lindex $edge(4) 0]} {
            fail "port $name is not between col3 and col4"
        }
    }
    foreach name [ports_matching frame_*] {
        if {[[pin_box $name] xMax] > $keep_x0} {
            fail "port $name is not clear of the keep-out"
        }
    }

    # ------------------------------------------------------------------------
    # Macros
    # ------------------------------------------------------------------------

    set macros 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        incr macros
        set name [$inst getName]
        if {![regexp {g_lane\\?\[(\d+)\\?\]} $name -> lane]} {
            fail "macro $name belongs to no lane"
            continue
        }
        set row [dict get $lane_row $lane]
        set expected [dict get $row_orientation $row]
        if {[$inst getOrient] ne $expected} {
            fail "macro $name is [$inst getOrient], not $expected"
        }
        if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
            fail "macro $name is not fixed"
        }
        set box [$inst getBBox]
        if {![info exists row_bottom($row)] || [$box yMin] > $row_bottom($row)} {
            set row_bottom($row) [$box yMin]
        }
        if {[$box xMax] > $keep_x0 && [$box yMin] < $keep_y1} {
            fail "macro $name stands over the keep-out and starts below its top"
        }
        set half [dict get $lane_half $lane]
        set middle [expr {([$core xMin] + [$core xMax]) / 2}]
        if {($half eq "left" && [$box xMax] > $middle) || ($half eq "right" && [$box xMin] < $middle)} {
            fail "macro $name is not in the $half half"
        }
    }
    if {$macros != 8} {
        fail "$macros macros, not 8"
    }
    if {[info exists row_bottom(A)] && [info exists row_bottom(B)] && $row_bottom(A) <= $row_bottom(B)} {
        fail "macro row A is not above row B"
    }
    if {$row_b_drop == 0 && [info exists row_bottom(B)] && $row_bottom(B) < $keep_y1} {
        fail "macro row B starts below the top of the keep-out"
    }

    # ------------------------------------------------------------------------
    # Scan chains
    # ------------------------------------------------------------------------

    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] ne "NULL"} {
            incr scan_flops
        }
        if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
            fail "flop [$inst getName] has no scan input"
        }
    }
    set lengths {}
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        set input [$block findBTerm "$scan_input_ports\[$chain\]"]
        set output "$scan_output_ports\[$chain\]"
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            fail "chain $chain has no scan input"
            continue
        }
        set net [$input getNet]
        set length 0
        set last ""
        while {1} {
            set next {}
            foreach load [loads_of $net] {
                lassign $load iterm inverted
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    lappend next $iterm
                    if {$inverted} {
                        fail "chain $chain inverts into [[$iterm getInst] getName]"
                    }
                }
            }
            set reached [lsearch -exact -inline -index 0 [ports_through $net] $output]
            if {[llength $reached]} {
                if {[lindex $reached 1]} {
                    fail "chain $chain inverts into $output"
                }
                if {[llength $next]} {
                    fail "chain $chain reaches its output and goes on"
                }
                break
            }
            if {[llength $next] != 1} {
                fail "chain $chain breaks after $length flops"
                break
            }
            set last [[lindex $next 0] getInst]
            incr length
            if {$length > $scan_flops} {
                fail "chain $chain loops"
                break
            }
            set net [[$last findITerm Q] getNet]
            if {$net eq "NULL"} {
                fail "chain $chain stops at [$last getName]"
                break
            }
        }
        lappend lengths $length
        puts [format "chain %d  %5d flops" $chain $length]

        # A synchronizer's first stage drives its second stage's D pin
        if {$last ne ""} {
            foreach prefix $synchronizer_insts {
                if {![string match "$prefix.*" [$last getName]]} {
                    continue
                }
                foreach load [loads_of [[$last findITerm Q] getNet]] {
                    set iterm  [lindex $load 0]
                    set reader [$iterm getInst]
                    if {[[$iterm getMTerm] getName] eq "D" && [string match "$prefix.*" [$reader getName]]} {
                        fail "chain $chain ends on the first stage [$last getName]"
                    }
                }
            }
        }
    }
    if {[llength $lengths] == $scan_chain_count} {
        set total [tcl::mathop::+ {*}$lengths]
        if {$total != $scan_flops} {
            fail "chains hold $total of $scan_flops scan flops"
        }
        if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 2} {
            fail "chain lengths $lengths differ by more than 2"
        }
    }

    # ------------------------------------------------------------------------
    # Layers
    # ------------------------------------------------------------------------

    set top_signal [$tech findLayer Metal5]
    foreach setting [list $signal_layers $clock_layers] {
        set highest [$tech findLayer [lindex [split $setting -] end]]
        if {$highest eq "NULL" || [$highest getRoutingLevel] > [$top_signal getRoutingLevel]} {
            fail "routing layers $setting reach above Metal5"
        }
    }
    set supply_layer [$tech findLayer TopMetal1]
    foreach bterm [$block getBTerms] {
        set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {$supply && [$box getTechLayer] ne $supply_layer} {
                    fail "supply pin [$bterm getName] is not on TopMetal1"
                } elseif {!$supply && [[$box getTechLayer] getRoutingLevel] > [$top_signal getRoutingLevel]} {
                    fail "pin [$bterm getName] is above Metal5"
                }
            }
        }
        if {$supply && ![llength [$bterm getBPins]]} {
            fail "supply port [$bterm getName] has no pins"
        }
    }
    set top_metal [$tech findLayer TopMetal2]
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia] && [$shape getTechLayer] eq $top_metal} {
                    fail "[$net getName] has a shape on TopMetal2"
                }
            }
        }
    }

    # ------------------------------------------------------------------------
    # Die height and pins against the released revision
    # ------------------------------------------------------------------------

    if {$die_height_limit ne ""} {
        set die_height [expr {[$die dy] / double($dbu)}]
        puts [format "die height  %.2f um, limit %.2f um" $die_height $die_height_limit]
        if {$die_height > $die_height_limit} {
            fail [format "die height %.2f um is over %.2f um" $die_height $die_height_limit]
        }
    }

    # Pins of both layouts read as text, as name, x, y and layer
    proc def_pins {path} {
        set file [open $path]
        set text [read $file]
        close $file
        set pins_text [string range $text [string first "\nPINS " $text] [string first "\nEND PINS" $text]]
        set pins {}
        foreach {-> name body} [regexp -all -inline {\n\s*- (\S+) \+ NET([^;]*);} $pins_text] {
            if {[regexp {LAYER (\S+)} $body -> layer] &&
                [regexp {(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $body -> x y]} {
                dict set pins [string map {\\ ""} $name] [list $x $y $layer]
            }
        }
        if {![dict size $pins]} {
            error "the layout $path lists no pins"
        }
        return $pins
    }

    if {[info exists ::env(CHECK_RELEASED_DEF)]} {
        set released [def_pins $::env(CHECK_RELEASED_DEF)]
        set current  [def_pins $::env(CHECK_PLACED_DEF)]
        set compared 0
        set left_now {}
        set left_then {}
        foreach bterm [signal_ports] {
            set name [$bterm getName]
            if {![dict exists $released $name]} {
                fail "port $name has no pin in the released layout"
                continue
            }
            lassign [dict get $released $name] x y layer
            lassign [dict get $current $name] x_now y_now layer_now
            set side [side_of [pin_box $name]]
            if {$side in {top bottom}} {
                incr compared
                if {$x_now != $x || $layer_now ne $layer} {
                    fail [format "port %s at x %.3f on %s, released at x %.3f on %s" $name \
                        [expr {$x_now / double($dbu)}] $layer_now [expr {$x / double($dbu)}] $layer]
                }
            } elseif {$side eq "left"} {
                lappend left_now [list $name $y_now]
                lappend left_then [list $name $y]
            }
        }
        set order_now  [lmap item [lsort -integer -index 1 $left_now] {lindex $item 0}]
        set order_then [lmap item [lsort -integer -index 1 $left_then] {lindex $item 0}]
        if {$order_now ne $order_then} {
            fail "the left edge does not keep the released order of its [llength $order_then] pins"
        }
        puts "pins against the released layout  $compared on the top and bottom edges, [llength $order_now] in order on the left"
    }

    # ------------------------------------------------------------------------
    # Spare cells
    # ------------------------------------------------------------------------

    if {$spare_cells} {
        # Spares that a metal-only change may use, from its gate list
        set listed {}
        if {[info exists ::env(CHECK_SPARE_GATES)]} {
            set file [open $::env(CHECK_SPARE_GATES)]
            foreach line [split [read $file] \n] {
                if {[lindex $line 0] eq "spare"} {
                    lappend listed [lindex $line 1]
                }
            }
            close $file
            set listed [lsort -unique $listed]
        }
        set used {}
        set groups {}
        set spare_area 0.0
        set cell_area  0.0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} {
                continue
            }
            set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
            set cell_area [expr {$cell_area + $area}]
            if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} {
                continue
            }
            set spare_area [expr {$spare_area + $area}]
            dict lappend groups $group $inst
            if {![$inst isFixed]} {
                fail "spare cell [$inst getName] is not locked"
            }
            set faults {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm getSigType] in {POWER GROUND}} {
                    continue
                }
                if {[$iterm isOutputSignal] && [$master getName] ne $spare_tie} {
                    if {$net ne "NULL"} {
                        lappend faults "spare cell [$inst getName] drives [$net getName]"
                    }
                } elseif {[$iterm isInputSignal]} {
                    if {$net eq "NULL"} {
                        fail "spare cell [$inst getName] has an open input"
                        continue
                    }
                    set driver ""
                    foreach other [$net getITerms] {
                        if {[$other isOutputSignal]} {
                            set driver [[[$other getInst] getMaster] getName]
                        }
                    }
                    if {$driver ne $spare_tie} {
                        lappend faults "spare cell [$inst getName] input [[$iterm getMTerm] getName] is not tied by $spare_tie"
                    }
                }
            }
            if {[llength $faults] && [$inst getName] in $listed} {
                lappend used $inst
            } else {
                foreach text $faults {
                    fail $text
                }
            }
        }
        set kinds [lsort [concat $spare_group $spare_tie]]
        set centres {}
        dict for {group insts} $groups {
            set masters [lsort [lmap inst $insts {[$inst getMaster] getName}]]
            if {$masters ne $kinds} {
                fail "spare group $group holds $masters"
            }
            set xs {}
            set ys {}
            foreach inst $insts {
                set box [$inst getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            }
            lappend centres [list [expr {[tcl::mathfunc::min {*}$xs] / 2.0 + [tcl::mathfunc::max {*}$xs] / 2.0}] \
                [expr {[tcl::mathfunc::min {*}$ys] / 2.0 + [tcl::mathfunc::max {*}$ys] / 2.0}]]
        }
        if {![llength $centres]} {
            fail "no spare cells"
        } else {
            # Every site of every row, sampled each 4.8 um and at the row
            # ends, to its nearest group
            set worst 0.0
            set worst_at {}
            foreach row [$block getRows] {
                set box [$row getBBox]
                set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                set x0 [expr {[$box xMin] / double($dbu)}]
                set x1 [expr {[$box xMax] / double($dbu)}]
                set points {}
                for {set x $x0} {$x < $x1} {set x [expr {$x + 4.8}]} {
                    lappend points $x
                }
                lappend points $x1
                foreach x $points {
                    set best 1e9
                    foreach centre $centres {
                        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
                        if {$distance < $best} {
                            set best $distance
                        }
                    }
                    if {$best > $worst} {
                        set worst $best
                        set worst_at [list $x $y]
                    }
                }
            }
            set share [expr {$spare_area / $cell_area}]
            puts [format "spare cells  %d groups, %d cells, %.1f um2, %.2f%% of cell area, farthest point %.1f um at %.1f %.1f" \
                [dict size $groups] [expr {[dict size $groups] * [llength $kinds]}] $spare_area [expr {100 * $share}] \
                $worst {*}$worst_at]
            if {$worst > $spare_reach} {
                fail [format "a row point at %.1f %.1f is %.1f um from the nearest spare group, over %.0f um" \
                    {*}$worst_at $worst $spare_reach]
            }
            # Used spares, and the reach of the groups whose NAND, NOR and
            # AND-OR-invert gates are all still free, which is reported only
            if {[info exists ::env(CHECK_SPARE_GATES)]} {
                set names [lsort [lmap inst $used {$inst getName}]]
                puts [format "spare cells used  %d of %d listed: %s" [llength $used] [llength $listed] [join $names " "]]
                foreach name $listed {
                    if {$name ni $names} {
                        fail "listed spare cell $name is not used"
                    }
                }
                set free_centres {}
                set index 0
                dict for {group insts} $groups {
                    set logic_used 0
                    foreach inst $insts {
                        if {$inst in $used && [regexp {_(nand2|nor2|a21oi|a22oi)_} [$inst getName]]} {
                            set logic_used 1
                        }
                    }
                    if {!$logic_used} {
                        lappend free_centres [lindex $centres $index]
                    }
                    incr index
                }
                set free_worst 0.0
                set free_at {}
                foreach row [$block getRows] {
                    set box [$row getBBox]
                    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                    for {set x [expr {[$box xMin] / double($dbu)}]} {$x <= [$box xMax] / double($dbu)} {set x [expr {$x + 4.8}]} {
                        set best 1e9
                        foreach centre $free_centres {
                            set best [expr {min($best, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
                        }
                        if {$best > $free_worst} {
                            set free_worst $best
                            set free_at [list $x $y]
                        }
                    }
                }
                puts [format "spare logic reach  %d groups with NAND, NOR and AOI gates all free, farthest row point %.1f um at %.1f %.1f (reported, not held)" \
                    [llength $free_centres] $free_worst {*}$free_at]
            }
            lassign $spare_area_share share_min share_max
            if {$share < $share_min || $share > $share_max} {
                fail [format "spare cells take %.2f%% of cell area, outside %.1f%% to %.1f%%" \
                    [expr {100 * $share}] [expr {100 * $share_min}] [expr {100 * $share_max}]]
            }
        }
    }

} message]} {
    fail "the check could not run: $message"
    puts $::errorInfo
}

if {[llength $failures]} {
    puts "CHECK FLOORPLAN: FAIL ([llength $failures] faults)"
    exit 1
}
puts "CHECK FLOORPLAN: PASS"
exit 0
