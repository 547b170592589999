# ============================================================================
# equivalence_netlist.tcl  Netlist of a layout for the equivalence proof
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(FLOW_EQ_DATABASE)

# The scan outputs are taken off this copy as they are off the RTL
# reference, because only the stitched netlist drives them.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match "$scan_output_ports\\\[*" [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

write_verilog -remove_cells $filler_cells $::env(FLOW_EQ_NETLIST)
