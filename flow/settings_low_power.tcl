# ============================================================================
# settings_low_power.tcl  Layout settings of the low-power revision
# ============================================================================

# Sourced at the end of settings.tcl when FLOW_REVISION is low_power. The
# revision keeps the released outline, floorplan and pins, and takes the
# 150 MHz grade's placement, reset tree, clock tree and repair settings,
# which were made for the 0.8 ns limit with every read register at its
# SRAM's data pins. Only the settings that differ from that grade stand
# here.
source [file join [file dirname [info script]] settings_fast.tcl]
