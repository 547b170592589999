# ============================================================================
# clock_tree_buffer_removed.tcl  Final layout less one clock leaf buffer
# ============================================================================
#
# Run as a script of the layout tool, with
# CHECK_CLOCK_DEF naming the final layout and CHECK_CLOCK_BAD_DEF the copy
# to write. The clock tree check must fail on the copy.

source [file join [file dirname [info script]] .. .. flow settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(CHECK_CLOCK_DEF)

# The first leaf buffer of the tree, by name, leaves its registers unclocked
set block [ord::get_db_block]
set leaves [lsort [lmap inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    $inst getName
}]]
if {![llength $leaves]} {
    error "no leaf buffer of the clock tree in $::env(CHECK_CLOCK_DEF)"
}
set leaf [$block findInst [lindex $leaves 0]]
puts "removed [$leaf getName] ([[$leaf getMaster] getName])"
odb::dbInst_destroy $leaf

write_def $::env(CHECK_CLOCK_BAD_DEF)
