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

source [file join [file dirname [info script]] clock_nets.tcl]
set clock_nets [clock_net_names]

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
