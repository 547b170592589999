# ============================================================================
# check_hold_buffers.tcl  Hold repair cells as a share of cell area
# ============================================================================
#
# Run as a script of the layout tool, with CHECK_DEF
# naming the layout and HOLD_LIMIT_PCT the largest share allowed.

source [file join [file dirname [info script]] .. flow settings.tcl]

# Delay cells count whatever their name. Buffers count when hold repair has
# named them, and flops whose names hold the word are never counted.
set delay_masters   {sg13g2_dlygate*}
set buffer_masters  {sg13g2_buf_*}
set hold_names      {*hold*}

proc finish {status text} {
    puts "CHECK HOLD BUFFERS: $status$text"
    exit [expr {$status eq "PASS" ? 0 : 1}]
}

if {[catch {

    if {![info exists ::env(CHECK_DEF)] || ![info exists ::env(HOLD_LIMIT_PCT)]} {
        error "CHECK_DEF and HOLD_LIMIT_PCT must be set"
    }
    set limit $::env(HOLD_LIMIT_PCT)
    if {![string is double -strict $limit] || $limit <= 0} {
        error "HOLD_LIMIT_PCT is not a positive number: $limit"
    }
    if {![file readable $::env(CHECK_DEF)]} {
        error "cannot read $::env(CHECK_DEF)"
    }

    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_def $::env(CHECK_DEF)

    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    # ------------------------------------------------------------------------
    # Areas
    # ------------------------------------------------------------------------

    # Fill and decap cells are left out of the cell area, so that filling
    # the rows does not dilute the share.
    set cell_area   0.0
    set cells       0
    set delay_area  0.0
    set delays      0
    set buffer_area 0.0
    set buffers     0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
            continue
        }
        set name [$master getName]
        set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
        set cell_area [expr {$cell_area + $area}]
        incr cells
        set is_delay 0
        foreach pattern $delay_masters {
            if {[string match $pattern $name]} {
                set is_delay 1
            }
        }
        set is_buffer 0
        foreach pattern $buffer_masters {
            if {[string match $pattern $name] && [string match $hold_names [$inst getName]]} {
                set is_buffer 1
            }
        }
        if {$is_delay} {
            set delay_area [expr {$delay_area + $area}]
            incr delays
        } elseif {$is_buffer} {
            set buffer_area [expr {$buffer_area + $area}]
            incr buffers
        }
    }
    if {$cells == 0} {
        error "the layout holds no standard cells"
    }

    set share [expr {100.0 * ($delay_area + $buffer_area) / $cell_area}]
    puts [format "standard cells    %7d  %12.1f um2" $cells $cell_area]
    puts [format "delay cells       %7d  %12.1f um2" $delays $delay_area]
    puts [format "hold buffers      %7d  %12.1f um2" $buffers $buffer_area]
    puts [format "hold share        %7.3f%%  limit %s%%" $share $limit]

} message]} {
    puts $::errorInfo
    finish FAIL " (the check could not run: $message)"
}

if {$share >= $limit} {
    finish FAIL [format " (%.3f%% of cell area, limit %s%%)" $share $limit]
}
finish PASS [format " (%.3f%% of cell area, limit %s%%)" $share $limit]
