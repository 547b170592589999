# ============================================================================
# settings_deep.tcl  Layout settings of the deep derivative
# ============================================================================

# Sourced at the end of settings.tcl when FLOW_REVISION is deep, after the
# compact outline's settings, which the derivative keeps. Only the settings
# that differ from compact stand here.
source [file join [file dirname [info script]] settings_compact.tcl]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Compact's bands with the two macro rows 72.56 um taller each: 244 rows,
# die 2664.00 x 945.00 um. Cells and SRAMs fill about 63% of this core at
# the floorplan.
set frozen_core_size      {2643.84 922.32}
set target_utilization    0.635
set die_height_limit      950.0

# The left and centre channels of row B end at the top of the lowered
# macros beside them. Ended at the top of lane 3's 512x64, as in compact,
# they were 259.38 um high, and spare groups beyond their ends left a point
# in the middle 154.3 um from the nearest group.
set lowered_channel_top   1

# ----------------------------------------------------------------------------
# Reset tree
# ----------------------------------------------------------------------------

# The root of the core reset tree runs from the test bypass below lane 1's
# 512x64 to the top buffer in the middle channel. On the straight line its
# first repeater fell into the macro and was legalized above it, and the
# routed root net of 1,150 um gave 0.85 ns of slew, which repair may not
# touch. The repeaters follow a path through a channel instead.
set reset_tree_channels   1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The 512-word macros give read data 6.27 to 6.73 ns after the clock at the
# slow corner, so each needs at least about 0.36 ns of lead over its read
# registers. The input setup at the macros allows up to 1.5 ns.
set sram_clock_lead       {0.5 1.5}

# ----------------------------------------------------------------------------
# Routing and repair
# ----------------------------------------------------------------------------

# Sign-off's extraction gave the longest channel nets about 21% more
# resistance than the flow's (3,036 against 2,499 ohm on a 1,961 um net from
# the top band round lane 2's 512x64), and read 0.916 ns of slew at three
# pins that the flow read at 0.69 ns. Routed nets over 1,500 um that cross a
# macro row therefore get a channel buffer whatever their slew here.
set channel_buffer_length 1500
