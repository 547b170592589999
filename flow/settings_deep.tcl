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

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The 512-word macros give read data 6.27 to 6.73 ns after the clock at the
# slow corner, so each needs at least about 0.36 ns of lead over its read
# registers. The input setup at the macros allows up to 1.5 ns.
set sram_clock_lead       {0.5 1.5}
