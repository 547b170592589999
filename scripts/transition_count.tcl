# ============================================================================
# transition_count.tcl  Signal nets over a transition limit
# ============================================================================
#
# Run as a script of the layout tool, with TRANSITION_DB naming a routed
# database, TRANSITION_SPEF its parasitics at the slow corner, TRANSITION_SDC
# the constraints of one mode and TRANSITION_LIMIT the limit in ns. Clock
# nets are left out, because their own limit is set on the clock path.

source [file join [file dirname [info script]] .. flow settings.tcl]

foreach name {TRANSITION_DB TRANSITION_SPEF TRANSITION_SDC TRANSITION_LIMIT} {
    if {![info exists ::env($name)]} {
        error "$name must be set"
    }
}
foreach name {TRANSITION_DB TRANSITION_SPEF TRANSITION_SDC} {
    if {![file readable $::env($name)]} {
        error "cannot read $::env($name)"
    }
}
set limit $::env(TRANSITION_LIMIT)
if {![string is double -strict $limit]} {
    error "TRANSITION_LIMIT is not a number: $limit"
}

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(TRANSITION_DB)

utl::teeStringBegin
read_spef $::env(TRANSITION_SPEF)
set messages [utl::teeStringEnd]
if {[regexp {\[WARNING [^\n]*} $messages found]} {
    error "parasitics: $found"
}

set ::clock_tree_built 1
source $::env(TRANSITION_SDC)
set_max_transition $limit [current_design]

# ----------------------------------------------------------------------------
# Clock nets
# ----------------------------------------------------------------------------

# Walked from the clock ports through buffers, inverters and the clock
# input of each clock gate, up to the clock pins of registers and macros
set clock_nets {}
set queue {}
foreach port [get_ports $clock_ports] {
    lappend queue [get_nets -of_objects $port]
}
while {[llength $queue]} {
    set queue [lassign $queue net]
    set name [get_full_name $net]
    if {[dict exists $clock_nets $name]} {
        continue
    }
    dict set clock_nets $name 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set inst [get_cells -of_objects $pin]
        set master [get_property [get_lib_cells -of_objects $inst] name]
        if {$master ne $clock_gate_master && [get_property $pin is_register_clock]} {
            continue
        }
        if {$master eq $clock_gate_master && [get_property $pin name] ne "CLK"} {
            continue
        }
        foreach output [get_pins -of_objects $inst -filter "direction == output"] {
            set next [get_nets -quiet -of_objects $output]
            if {$next ne ""} {
                lappend queue $next
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Signal nets over the limit
# ----------------------------------------------------------------------------

set checked 0
set over {}
foreach net [get_nets -hierarchical *] {
    set name [get_full_name $net]
    if {[dict exists $clock_nets $name]} {
        continue
    }
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins] < 2} {
        continue
    }
    incr checked
    set worst 0.0
    foreach pin $pins {
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        set worst [expr {max($worst, $slew)}]
    }
    if {$worst > $limit} {
        lappend over [list $worst $name]
    }
}
if {$checked == 0} {
    error "no signal nets found"
}

puts "constraints  $::env(TRANSITION_SDC)"
puts "clock nets   [dict size $clock_nets]"
puts "signal nets  $checked"
foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
    puts [format "over         %.3f ns  %s" {*}$entry]
}
puts [format "TRANSITION COUNT: %d signal nets over %.2f ns" [llength $over] $limit]
