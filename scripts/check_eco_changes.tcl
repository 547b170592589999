# ============================================================================
# check_eco_changes.tcl  Cells the ECO added, resized or moved
# ============================================================================
#
# Run as a script of the layout tool, with ECO_BASE_DEF naming the base
# revision's final layout, ECO_DEF the ECO's, ECO_BUDGET_PCT the share of
# the base's counted cells that may change and ECO_CHANGES_OUT a file for
# the list of changed cells. ECO_NAMED_ADDED may name, by pattern, cells
# that a change of function adds, which may be of any combinational kind.

source [file join [file dirname [info script]] .. flow settings.tcl]

# Cells that the ECO may add, which are also the cells between which a swap
# keeps the function of a buffer. Antenna diodes are not among them.
set buffer_patterns {sg13g2_buf_* sg13g2_dlygate*}

set failures {}

proc fail {text} {
    lappend ::failures $text
    puts "FAIL  $text"
}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Components of a DEF file: dict of name to {master x y orient}, with x, y
# and orient empty for an unplaced cell
proc read_components {path} {
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp {\nCOMPONENTS\s+(\d+)\s*;(.*?)\nEND COMPONENTS} $text -> count body]} {
        error "$path has no COMPONENTS section"
    }
    set components {}
    foreach entry [split $body ";"] {
        set entry [string trim $entry]
        if {$entry eq ""} {
            continue
        }
        if {![regexp {^-\s+(\S+)\s+(\S+)} $entry -> name master]} {
            error "$path: unreadable component: [string range $entry 0 80]"
        }
        set x ""
        set y ""
        set orient ""
        regexp {\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $entry -> x y orient
        dict set components $name [list $master $x $y $orient]
    }
    if {[dict size $components] != $count} {
        error "$path declares $count components and holds [dict size $components]"
    }
    return $components
}

if {[catch {

    foreach name {ECO_BASE_DEF ECO_DEF ECO_BUDGET_PCT ECO_CHANGES_OUT} {
        if {![info exists ::env($name)]} {
            error "$name must be set"
        }
    }
    set share $::env(ECO_BUDGET_PCT)
    if {![string is double -strict $share] || $share <= 0} {
        error "ECO_BUDGET_PCT is not a positive number: $share"
    }

    # Masters tell fillers, flops and macros apart
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach lib $slow_libs {
        read_liberty $lib
    }
    proc master_of {name} {
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} {
            error "no view of the cell $name"
        }
        return $master
    }

    set base [read_components $::env(ECO_BASE_DEF)]
    set eco  [read_components $::env(ECO_DEF)]

    # ------------------------------------------------------------------------
    # Changes by name, master and place
    # ------------------------------------------------------------------------

    # Fillers count on neither side: they are removed and placed again by
    # every ECO round, and their number follows the free row area.
    set counted 0
    set changes [dict create added {} resized {} moved {} removed {}]
    dict for {name entry} $base {
        lassign $entry master x y orient
        if {[[master_of $master] isFiller]} {
            continue
        }
        incr counted
        if {![dict exists $eco $name]} {
            dict lappend changes removed $name
            continue
        }
        lassign [dict get $eco $name] new_master new_x new_y new_orient
        if {$new_master ne $master} {
            dict lappend changes resized $name
        } elseif {[list $new_x $new_y $new_orient] ne [list $x $y $orient]} {
            dict lappend changes moved $name
        }
    }
    dict for {name entry} $eco {
        set master [master_of [lindex $entry 0]]
        if {![$master isFiller] && ![dict exists $base $name]} {
            dict lappend changes added $name
        }
    }

    set budget [expr {int(floor($share / 100.0 * $counted))}]
    set total 0
    set file [open $::env(ECO_CHANGES_OUT) w]
    foreach kind {added resized moved removed} {
        set names [dict get $changes $kind]
        incr total [llength $names]
        puts [format "%-8s %6d" $kind [llength $names]]
        foreach name $names {
            puts $file "$kind $name"
        }
    }
    close $file
    puts [format "counted  %6d cells of the base, fillers left out" $counted]
    puts [format "changed  %6d of a budget of %d (%s%%)" $total $budget $share]

    # ------------------------------------------------------------------------
    # Rules
    # ------------------------------------------------------------------------

    if {$total > $budget} {
        fail "$total cells changed, over the budget of $budget"
    }
    foreach name [dict get $changes removed] {
        fail "$name ([lindex [dict get $base $name] 0]) was removed"
    }
    # Cells named in ECO_NAMED_ADDED come from a change of function and may
    # be of another kind; each is printed
    set named {}
    if {[info exists ::env(ECO_NAMED_ADDED)]} {
        set named $::env(ECO_NAMED_ADDED)
    }
    foreach name [dict get $changes added] {
        set master [lindex [dict get $eco $name] 0]
        if {[matches $name $named]} {
            puts "named    $name $master"
        } elseif {![matches $master $buffer_patterns]} {
            fail "$name was added as $master, which is no buffer or delay cell"
        }
    }

    # A resized cell keeps its function: the same cell in another drive
    # strength, or a buffer or delay cell for another one
    foreach name [dict get $changes resized] {
        set old [lindex [dict get $base $name] 0]
        set new [lindex [dict get $eco $name] 0]
        regsub {_\d+$} $old {} old_stem
        regsub {_\d+$} $new {} new_stem
        if {$old_stem ne $new_stem && !([matches $old $buffer_patterns] && [matches $new $buffer_patterns])} {
            fail "$name changed from $old to $new, another function"
        }
    }

    # Flops and macros stay exactly as the base has them
    foreach kind {resized moved} {
        foreach name [dict get $changes $kind] {
            set master [master_of [lindex [dict get $base $name] 0]]
            if {[$master isBlock] || [$master isSequential]} {
                fail "$name ([$master getName]) was $kind"
            }
        }
    }
    foreach name [dict get $changes added] {
        set master [master_of [lindex [dict get $eco $name] 0]]
        if {[$master isBlock] || [$master isSequential]} {
            fail "$name ([$master getName]) was added"
        }
    }

} message]} {
    fail "the check could not run: $message"
    puts $::errorInfo
}

if {[llength $failures]} {
    puts "CHECK ECO CHANGES: FAIL ([llength $failures] faults)"
    exit 1
}
puts "CHECK ECO CHANGES: PASS"
exit 0
