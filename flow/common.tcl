# ============================================================================
# common.tcl  Loading and saving shared by the layout stages
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set build_dir      $::env(FLOW_BUILD)
set sdc_file       $::env(FLOW_SDC)
set_thread_count   $::env(FLOW_THREADS)

# ----------------------------------------------------------------------------
# Loading
# ----------------------------------------------------------------------------

proc read_views {with_lef} {
    if {$with_lef} {
        read_lef $::tech_lef
        foreach lef $::cell_lefs {
            read_lef $lef
        }
    }
    foreach lib $::slow_libs {
        read_liberty $lib
    }
}

# A constraint that matches nothing shows only as a timer warning, so every
# warning met while the file is read stops the stage.
proc read_constraints {} {
    utl::teeStringBegin
    read_sdc $::sdc_file
    set messages [utl::teeStringEnd]
    if {[regexp {\[WARNING STA-\d+\][^\n]*} $messages found]} {
        error "constraints: $found"
    }
    source $::wire_rc_file
    set_clock_wire_rc
}

# Clock wire values of the settings, where given
proc set_clock_wire_rc {} {
    if {[llength $::clock_wire_rc]} {
        lassign $::clock_wire_rc resistance capacitance
        set_wire_rc -clock -resistance $resistance -capacitance $capacitance
    }
}

proc open_stage {previous} {
    read_views 0
    read_db $::build_dir/$previous.odb
    read_constraints
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

proc check_constraints {report} {
    utl::teeStringBegin
    check_setup -verbose
    set messages [utl::teeStringEnd]
    set file [open $report w]
    puts $file $messages
    close $file
    if {[string trim $messages] ne ""} {
        error "constraints leave gaps, see $report"
    }
}

# Every supply pin of every cell and macro on its net
proc check_supply_pins {} {
    set open_pins 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
                incr open_pins
            }
        }
    }
    if {$open_pins} {
        error "$open_pins supply pins are not connected"
    }
}

# ----------------------------------------------------------------------------
# Saving
# ----------------------------------------------------------------------------

proc save_stage {name} {
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
}
