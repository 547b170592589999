# ============================================================================
# sram_clock_late.sdc  Base constraints with one SRAM clocked late
# ============================================================================

source [file join [file dirname [info script]] .. .. constraints func.sdc]

# Lane 1's 256x32 clock wire takes 2 ns, which puts the macro's clock pin
# after every register while the registers keep their own skew
set sram_clock_pin [get_pins {g_lane[1].u_lane.u_event_buffer.u_sram_map.u_macro/A_CLK}]
set sram_clock_driver [get_pins -of_objects [get_nets -of_objects $sram_clock_pin] -filter "direction == output"]
set_assigned_delay -net -from $sram_clock_driver -to $sram_clock_pin 2.0
