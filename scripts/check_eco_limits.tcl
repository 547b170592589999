# ============================================================================
# check_eco_limits.tcl  Production margins and net transitions
# ============================================================================
#
# Run as a script of the layout tool, with LIMITS_DB naming the routed
# database, LIMITS_SPEF its parasitics at LIMITS_CORNER (slow or fast),
# LIMITS_SDC the constraints of one mode, and LIMITS_HOLD_NS and
# LIMITS_SLEW_NS the production margins. One corner is loaded per session.

source [file join [file dirname [info script]] .. flow settings.tcl]

set faults 0
proc fail {message} {
    incr ::faults
    puts "FAIL  $message"
}

foreach name {LIMITS_DB LIMITS_SPEF LIMITS_SDC LIMITS_CORNER LIMITS_HOLD_NS LIMITS_SLEW_NS} {
    if {![info exists ::env($name)]} {
        error "$name must be set"
    }
}
foreach name {LIMITS_DB LIMITS_SPEF LIMITS_SDC} {
    if {![file readable $::env($name)]} {
        error "cannot read $::env($name)"
    }
}
set hold_limit $::env(LIMITS_HOLD_NS)
set slew_limit $::env(LIMITS_SLEW_NS)
foreach value [list $hold_limit $slew_limit] {
    if {![string is double -strict $value]} {
        error "limit is not a number: $value"
    }
}

# ----------------------------------------------------------------------------
# Loading
# ----------------------------------------------------------------------------

set corner_libs [dict create slow $slow_libs fast $fast_libs]
if {![dict exists $corner_libs $::env(LIMITS_CORNER)]} {
    error "no libraries for corner $::env(LIMITS_CORNER)"
}
foreach lib [dict get $corner_libs $::env(LIMITS_CORNER)] {
    read_liberty $lib
}
read_db $::env(LIMITS_DB)

utl::teeStringBegin
read_spef $::env(LIMITS_SPEF)
set messages [utl::teeStringEnd]
if {[regexp {\[WARNING [^\n]*} $messages found]} {
    error "parasitics: $found"
}

set ::clock_tree_built 1
source $::env(LIMITS_SDC)

# ----------------------------------------------------------------------------
# Margins in force
# ----------------------------------------------------------------------------

# The constraints are written back from the timing session, so the values
# judged are the ones that timing uses, whatever the file's own syntax.
set written [file join [file dirname $::env(LIMITS_SPEF)] limits_$::env(LIMITS_CORNER)_[pid].sdc]
write_sdc -no_timestamp $written
set file [open $written]
set lines [split [read $file] \n]
close $file
file delete $written

set design_slew {}
set hold_uncertainty {}
foreach line $lines {
    if {[regexp {^set_max_transition\s+([0-9.eE+-]+)\s+\[current_design\]} $line -> value]} {
        lappend design_slew $value
    }
    if {[regexp {^set_clock_uncertainty\s+-hold\s+([0-9.eE+-]+)\s+(.*)$} $line -> value target]} {
        lappend hold_uncertainty [list $value $target]
    }
}

if {[llength $design_slew] != 1} {
    fail "expected one design transition limit, read [llength $design_slew]"
} elseif {[lindex $design_slew 0] > $slew_limit + 1e-6} {
    fail "design transition limit [lindex $design_slew 0] ns, above $slew_limit ns"
} else {
    puts "limit  design transition [lindex $design_slew 0] ns"
}

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {![llength $clocks]} {
    fail "no clocks"
}
foreach clock $clocks {
    set found {}
    foreach entry $hold_uncertainty {
        lassign $entry value target
        if {$clock in [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} [regsub -all {get_clocks} $target {}]]} {
            lappend found $value
        }
    }
    if {![llength $found]} {
        fail "$clock: no hold uncertainty"
        continue
    }
    foreach value $found {
        if {$value < $hold_limit - 1e-6} {
            fail "$clock: hold uncertainty $value ns, below $hold_limit ns"
        } else {
            puts "limit  $clock hold uncertainty $value ns"
        }
    }
}

# ----------------------------------------------------------------------------
# Signal net transitions
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_nets.tcl]
set clock_nets [clock_net_names]

set checked 0
set over {}
set worst_net {0.0 none}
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
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    if {$worst > [lindex $worst_net 0]} {
        set worst_net [list $worst $name]
    }
    if {$worst > $slew_limit} {
        lappend over [list $worst $name]
    }
}
if {$checked == 0} {
    fail "no signal nets found"
}
foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
    fail [format "%.3f ns on %s" {*}$entry]
}
puts [format "nets   %d signal nets, worst %.3f ns on %s, %d over %.2f ns" \
    $checked {*}$worst_net [llength $over] $slew_limit]

if {$faults} {
    puts "CHECK ECO LIMITS: FAIL ($faults faults)"
    exit 1
}
puts "CHECK ECO LIMITS: PASS"
