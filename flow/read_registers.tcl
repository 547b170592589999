# ============================================================================
# read_registers.tcl  Read registers and first encoder stage by lane
# ============================================================================

# The SRAMs of each lane, the registers whose D pin a data output of those
# SRAMs drives, and the registers whose D pin the read registers reach
# through logic alone, as a dict of lane to {macros read stage}. The walks
# pass through buffers, so a layout with repair buffers gives the same sets.
proc lane_registers {} {
    set block [ord::get_db_block]

    set registers {}
    foreach cell [all_registers -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {![[$inst getMaster] isBlock]} {
            dict set registers $inst 1
        }
    }

    set lanes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        if {![regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
            error "read registers: macro [$inst getName] belongs to no lane"
        }
        dict lappend lanes $lane $inst
    }

    set result {}
    foreach lane [lsort -integer [dict keys $lanes]] {
        set macros [dict get $lanes $lane]
        set read [forward_registers $macros $registers]
        set stage [forward_registers $read $registers]
        dict set result $lane [dict create macros $macros read $read stage $stage]
    }
    return $result
}

# Registers whose D pin the outputs of the given instances reach through
# combinational cells, stopping at registers and macros
proc forward_registers {sources registers} {
    set queue {}
    foreach inst $sources {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend queue [$iterm getNet]
            }
        }
    }
    set seen {}
    set found {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set inst [$load getInst]
            if {[dict exists $registers $inst]} {
                if {[[$load getMTerm] getName] eq "D"} {
                    dict set found $inst 1
                }
                continue
            }
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    dict keys $found
}

# The macro pin whose net reaches the D pin of a register, through buffers
proc driving_macro_pin {inst} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getInst] getMaster]
        if {[$master isBlock]} {
            return $driver
        }
        if {![string match $::buffer_pattern [$master getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}
