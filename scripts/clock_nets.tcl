# ============================================================================
# clock_nets.tcl  Names of the clock nets from the clock ports
# ============================================================================

# Walked from the clock ports through buffers, inverters and the clock
# input of each clock gate, up to the clock pins of registers and macros
proc clock_net_names {} {
    set clock_nets {}
    set queue {}
    foreach port [get_ports $::clock_ports] {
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
            if {$master ne $::clock_gate_master && [get_property $pin is_register_clock]} {
                continue
            }
            if {$master eq $::clock_gate_master && [get_property $pin name] ne "CLK"} {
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
    return $clock_nets
}
