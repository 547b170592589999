# ============================================================================
# clock_gate_off_tree.tcl  Final layout with one clock gate off the tree
# ============================================================================
#
# Run as a script of the layout tool, with CHECK_CLOCK_DEF naming the final
# layout and CHECK_CLOCK_BAD_DEF the copy to write. The first readout queue
# gate's clock pin is moved to a net of its own that nothing drives, so the
# clock tree check must report a gate whose clock pins it did not read.

source [file join [file dirname [info script]] .. .. flow settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(CHECK_CLOCK_DEF)

set block [ord::get_db_block]
set gate [$block findInst {u_readout_ctrl.g_queue[0].u_queue_gate.u_cell}]
if {$gate eq "NULL"} {
    error "no readout queue gate in $::env(CHECK_CLOCK_DEF)"
}
set pin [$gate findITerm CLK]
$pin disconnect
$pin connect [odb::dbNet_create $block gate_off_tree]
puts "moved [$gate getName]/CLK to net gate_off_tree"

write_def $::env(CHECK_CLOCK_BAD_DEF)
