# ============================================================================
# scan_stitch.tcl  Scan chains stitched by cell location
# ============================================================================

set block [ord::get_db_block]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set output [$inst findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "scan_[$inst getId]_q"]
        $output connect $net
    }
    return $net
}

# Removes cells that drive only a net without loads, such as the tie cells
# that held the scan outputs low before stitching
proc prune_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    if {[llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set used 0
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL"} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                set used 1
            } elseif {[$iterm isInputSignal]} {
                lappend inputs [$iterm getNet]
            }
        }
        if {$used} {
            continue
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            prune_net $input
        }
    }
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

set scan_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        lappend scan_flops $inst
    }
}

# A synchronizer's first stage is followed by its own second stage in the
# chain, so that its output reaches no other flop and no chain ends on it.
array unset second_stage
foreach prefix $synchronizer_insts {
    set stages {}
    foreach inst $scan_flops {
        if {[string match "$prefix.*" [$inst getName]]} {
            lappend stages $inst
        }
    }
    if {![llength $stages]} {
        error "scan_stitch: synchronizer $prefix has no flops"
    }
    foreach first $stages {
        set net [[$first findITerm Q] getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set reader [$iterm getInst]
            if {[$iterm getMTerm] eq [[$reader getMaster] findMTerm D] && $reader in $stages} {
                set second_stage($first) $reader
            }
        }
    }
}
set followers {}
foreach {first second} [array get second_stage] {
    lappend followers $second
}

# Units of one flop, or of a synchronizer's two stages, at the first's place
set units {}
foreach inst $scan_flops {
    if {$inst in $followers} {
        continue
    }
    set members [list $inst]
    if {[info exists second_stage($inst)]} {
        lappend members $second_stage($inst)
    }
    lappend units [list {*}[centre $inst] $members]
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Bands of equal flop count from the bottom up. In each band the chain runs
# right along its lower half and back along its upper half, so it starts
# and ends at the left edge, where its scan pins are.
set total [llength $scan_flops]
set chains {}
set band {}
set counted 0
foreach unit [lsort -integer -index 1 $units] {
    lappend band $unit
    incr counted [llength [lindex $unit 2]]
    if {$counted >= $total * ([llength $chains] + 1) / double($scan_chain_count) &&
        [llength $chains] < $scan_chain_count - 1} {
        lappend chains $band
        set band {}
    }
}
lappend chains $band

set report [open $build_dir/scan_chains.rpt w]
set chain 0
foreach band $chains {
    set middle [lindex [lindex [lsort -integer -index 1 $band] [expr {[llength $band] / 2}]] 1]

    # A band that spans a macro row turns at the row, so that the chain
    # crosses it twice rather than at every flop on either side of the
    # median
    if {$scan_row_gap > 0} {
        set heights [lsort -integer -unique [lmap unit $band {lindex $unit 1}]]
        set widest 0
        foreach low [lrange $heights 0 end-1] high [lrange $heights 1 end] {
            if {$high - $low > $widest} {
                set widest [expr {$high - $low}]
                set gap_top $high
            }
        }
        if {$widest >= $scan_row_gap * [$block getDbUnitsPerMicron]} {
            set middle $gap_top
        }
    }
    set lower {}
    set upper {}
    foreach unit $band {
        if {[lindex $unit 1] < $middle} {
            lappend lower $unit
        } else {
            lappend upper $unit
        }
    }
    set order {}
    foreach unit [concat [lsort -integer -index 0 $lower] [lsort -integer -decreasing -index 0 $upper]] {
        lappend order {*}[lindex $unit 2]
    }
    if {[info exists second_stage([lindex $order end])]} {
        error "scan_stitch: chain $chain ends on a synchronizer's first stage"
    }

    set previous [port_net "$scan_input_ports\[$chain\]"]
    foreach inst $order {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
    }

    set output_port [$block findBTerm "$scan_output_ports\[$chain\]"]
    set tied [$output_port getNet]
    $output_port disconnect
    $output_port connect $previous
    if {$tied ne "NULL"} {
        prune_net $tied
    }

    puts $report [format "chain %d  flops %5d  first %s  last %s" $chain [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
    incr chain
}
close $report
puts "scan_stitch: $total flops in $scan_chain_count chains"
