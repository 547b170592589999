# ============================================================================
# settings_fast.tcl  Layout settings of the 150 MHz grade
# ============================================================================

# Sourced at the end of settings.tcl when FLOW_REVISION is fast. Only the
# settings that differ from the released revisions stand here.

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Every read register at its SRAM's data pins: at 6.666 ns the read leaves
# about 0.4 to 0.6 ns for the clock's variation and the wire
set read_register_pins    1

# The synchronized core reset reaches its 2,157 pins through a tree of four
# levels instead of the repair buffers' chains, whose latest pins came
# 5.6 ns after the clock on the 1.0 layout
set reset_tree            1

# Repair buffered the upper levels of that tree with 1x and 2x cells every
# 130 to 250 um, 10 in a row from the synchronizer (4.5 ns to the latest
# pin), so the tree puts an 8x repeater every 400 um itself, where such a
# cell drives the wire with under 0.2 ns of slew
set reset_tree_branch     400

# With its long branches so cut, the whole tree is kept from repair, which
# otherwise strings weak buffers into it again
set reset_tree_fixed_levels 4

# A 1x buffer reaches the 0.8 ns limit at the slow corner with about 125 fF,
# which is 600 um of the flow's signal wire (0.173 fF/um) with a few loads.
# Repair from the first placement on cuts wires at that length and keeps a
# fifth of each limit in hand, because routed channel crossings come out
# longer than placed.
set max_wire_length       600
set design_slew_margin    20
set place_wire_limits     1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree clocks each SRAM ahead of its registers. At 6.666 ns the read
# path needs about 0.2 ns of that lead with the read registers at the pins,
# and the input setup slack (about 3 ns) allows far more, so the tree must
# give between 0.2 and 1.5 ns at the slow corner.
set sram_clock_lead       {0.2 1.5}

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# Setup repair on the global routes leaves long wires behind weak cells
set repair_after_timing   1

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# At 0.8 ns the routed repair took 64, 9 and then 2 slew faults in three
# rounds, so two more rounds are allowed
set repair_rounds         5

# The routed layout kept only 0.04 ns of setup slack on paths between lanes
# whose long nets repair had buffered with 1x and 2x cells, so routed repair
# also takes setup up to 0.1 ns
set routed_setup_margin   0.1
