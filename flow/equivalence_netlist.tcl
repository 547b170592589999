# ============================================================================
# equivalence_netlist.tcl  Placed netlist without the scan outputs
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(FLOW_BUILD)/place.odb

# The scan outputs exist only once the chains are stitched, so they are
# taken off this copy as they are off the RTL reference.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match "$scan_output_ports\\\[*" [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

write_verilog $::env(FLOW_EQ_NETLIST)
