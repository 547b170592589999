# ============================================================================
# check_handoff_sdc.tcl  Hand-off constraints read back in a fresh timer
# ============================================================================

set sdc_file  $::env(CHECK_SDC)
set mode      $::env(CHECK_MODE)
set corner    $::env(CHECK_CORNER)
set faults    0

proc fail {message} {
    puts "FAIL $message"
    incr ::faults
}

# Port budgets of the specification: pattern, clock, input and output delay
# (max) in ns; the first pattern that matches binds and every min is 0
set budgets [dict create \
    func  {col*    clk     3.00 3.00
           rdo_*   clk     3.75 {}
           frame_* clk     3.40 3.40
           s_axi_* axi_clk 6.00 6.00
           *       clk     3.00 3.00} \
    shift {*       clk     10.00 10.00}]
set min_budget      0.0
set delay_tolerance 0.0005

# The reference register is chosen nearest the mean at three corners, so
# at this one it may lie a few ps off
set reference_tolerance 0.010

# Clock uncertainty of the revision, hold and setup, in ns
set uncertainty [dict create min $::env(CHECK_HOLD_UNCERTAINTY) max $::env(CHECK_SETUP_UNCERTAINTY)]

# Sides read at each corner: setup budgets are judged at the slow corner,
# hold budgets and the hold uncertainty at both
set corner_sides [dict create slow {min max} fast {min}]

if {![dict exists $budgets $mode]} {
    puts "CHECK HANDOFF SDC FAIL: no budgets for mode $mode"
    exit 1
}
if {![dict exists $corner_sides $corner]} {
    puts "CHECK HANDOFF SDC FAIL: no sides for corner $corner"
    exit 1
}
set sides [dict get $corner_sides $corner]

# ----------------------------------------------------------------------------
# Loading
# ----------------------------------------------------------------------------

foreach lib $::env(CHECK_LIBERTY) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design warrigal_enc
read_spef $::env(CHECK_SPEF)
puts "corner $corner, sides $sides"

# Every command alone, so that an error or a warning points at its line.
# Anything the reader prints counts as a fault.
set file [open $sdc_file]
set lines [split [read $file] \n]
close $file
set command ""
set commands 0
set line_number 0
foreach line $lines {
    incr line_number
    if {$command eq ""} {
        set first_line $line_number
        if {[string trim $line] eq "" || [string match "#*" [string trim $line]]} {
            continue
        }
    }
    append command $line \n
    if {![info complete $command]} {
        continue
    }
    incr commands
    sta::redirect_string_begin
    set status [catch {uplevel #0 $command} result]
    set printed [string trim [sta::redirect_string_end]]
    if {$status} {
        fail "$sdc_file:$first_line: error: $result"
    } elseif {$printed ne ""} {
        fail "$sdc_file:$first_line: [lindex [split $printed \n] 0]"
    }
    set command ""
}
if {$command ne ""} {
    fail "$sdc_file:$first_line: command not complete at the end of the file"
}
puts "read $commands commands from $sdc_file"

# ----------------------------------------------------------------------------
# Unconstrained endpoints and clocks
# ----------------------------------------------------------------------------

sta::redirect_string_begin
check_setup -verbose
set report [string trim [sta::redirect_string_end]]
if {$report ne ""} {
    foreach line [lrange [split $report \n] 0 19] {
        puts "  $line"
    }
    fail "check_setup reports [llength [split $report \n]] lines"
}

# ----------------------------------------------------------------------------
# Clock uncertainty
# ----------------------------------------------------------------------------

# As the timer applies it at the capture register of a path of each clock
foreach clock [get_clocks *] {
    set name [get_property $clock name]
    foreach side $sides {
        sta::redirect_string_begin
        report_checks -path_delay $side -to [all_registers -clock $clock -data_pins] \
            -format full -digits 4
        set report [sta::redirect_string_end]
        if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty$} $report -> step]} {
            fail "$name $side: no clock uncertainty in the path report"
            continue
        }
        set wanted [dict get $uncertainty $side]
        puts [format "clock uncertainty %-8s %s %.4f ns" $name $side [expr {abs($step)}]]
        if {abs(abs($step) - $wanted) > $delay_tolerance} {
            fail "$name $side: clock uncertainty [expr {abs($step)}] ns, wanted $wanted ns"
        }
    }
}

# ----------------------------------------------------------------------------
# Mean register clock arrival
# ----------------------------------------------------------------------------

# Clock pins of the edge-triggered registers, without macros and clock
# gates, as the budgets are defined
proc mean_arrival {clock side} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
            continue
        }
        set drives_clock 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $output]} {
                set drives_clock 1
            }
        }
        if {$drives_clock} {
            continue
        }
        set sum [expr {$sum + [get_property $pin arrival_${side}_rise]}]
        incr count
    }
    if {$count == 0} {
        return ""
    }
    return [expr {$sum / $count}]
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

proc expected_budget {port direction} {
    foreach {pattern clock input output} [dict get $::budgets $::mode] {
        if {[string match $pattern $port]} {
            return [list $clock [expr {$direction eq "input" ? $input : $output}]]
        }
    }
}

# Clock, reference latency and external delay of the worst path from or to
# a port, as the timer reports them; empty where no path exists
proc read_budget {port direction side} {
    set through [expr {$direction eq "input" ? "-from" : "-to"}]
    sta::redirect_string_begin
    report_checks $through [get_ports $port] -path_delay $side -format full -digits 4
    set report [sta::redirect_string_end]
    if {![regexp "\\(${direction} port clocked by (\\S+)\\)" $report -> clock]} {
        return {}
    }
    # The latency is read against its own clock edge, because a path between
    # two clocks prints it against the capture edge. The capture clock of an
    # output may be read at the other extreme and credited back by
    # reconvergence, so the credit belongs to the reference arrival.
    set edge ""
    set latency ""
    set delay ""
    foreach line [split $report \n] {
        if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[v^]\s+)?(.*)$} $line -> step time text]} {
            continue
        }
        if {[regexp {^clock \S+ \((rise|fall) edge\)} $text]} {
            set edge $time
        } elseif {[string match "clock network delay*" $text] && $edge ne ""} {
            set latency [expr {$time - $edge}]
        } elseif {$text eq "clock reconvergence pessimism" && $latency ne ""} {
            set latency [expr {$latency + $step}]
        } elseif {$text eq "$direction external delay"} {
            set delay $step
            break
        }
    }
    if {$latency eq "" || $delay eq ""} {
        return [list $clock "" ""]
    }
    if {$direction eq "output"} {
        set delay [expr {-$delay}]
    }
    return [list $clock $latency $delay]
}

set means {}
foreach clock [get_clocks *] {
    set name [get_property $clock name]
    foreach side $sides {
        set mean [mean_arrival $clock $side]
        dict set means $name $side $mean
        puts [format "mean register clock arrival %-8s %s %s ns" $name $side $mean]
    }
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set checked 0
set pathless {}
foreach direction {input output} {
    foreach port [get_ports * -filter "direction == $direction"] {
        set name [get_full_name $port]
        if {$name in $clock_ports} {
            continue
        }
        lassign [expected_budget $name $direction] clock budget
        if {$budget eq ""} {
            continue
        }
        foreach side $sides {
            set reading [read_budget $name $direction $side]
            if {![llength $reading]} {
                lappend pathless "$name $side"
                continue
            }
            lassign $reading found_clock latency delay
            set wanted [expr {$side eq "max" ? $budget : $min_budget}]
            incr checked
            if {$found_clock ne $clock} {
                fail "$name $direction $side: clock $found_clock, wanted $clock"
            } elseif {$delay eq ""} {
                fail "$name $direction $side: no external delay after a register clock latency"
            } elseif {abs($delay - $wanted) > $delay_tolerance} {
                fail "$name $direction $side: budget $delay ns, wanted $wanted ns"
            } elseif {abs($latency - [dict get $means $clock $side]) > $reference_tolerance} {
                fail "$name $direction $side: counts from $latency ns, mean register arrival\
                      [format %.4f [dict get $means $clock $side]] ns"
            }
        }
    }
}

# Ports held by case analysis start no path, so they are freed and read
# once more. The rest are unread inputs and tied outputs.
sta::redirect_string_begin
foreach entry $pathless {
    catch {unset_case_analysis [get_ports [lindex $entry 0]]}
}
sta::redirect_string_end
set held {}
foreach entry $pathless {
    lassign $entry name side
    set direction [get_property [get_ports $name] direction]
    lassign [expected_budget $name $direction] clock budget
    set reading [read_budget $name $direction $side]
    if {![llength $reading]} {
        lappend held $entry
        continue
    }
    lassign $reading found_clock latency delay
    set wanted [expr {$side eq "max" ? $budget : $min_budget}]
    incr checked
    if {$found_clock ne $clock || $delay eq "" || abs($delay - $wanted) > $delay_tolerance} {
        fail "$name $direction $side: clock $found_clock, budget $delay ns, wanted $clock $wanted ns"
    }
}
set pathless $held

puts "port budgets read back: $checked, ports with no timing path: [llength $pathless]"
foreach entry $pathless {
    puts "  no path: $entry"
}
if {$checked == 0} {
    fail "no port budget read back"
}

if {$faults} {
    puts "CHECK HANDOFF SDC FAIL: $faults faults in $sdc_file"
    exit 1
}
puts "CHECK HANDOFF SDC PASS: $sdc_file"
exit 0
