# ============================================================================
# pdn.tcl  Power grid of rails, Metal5 and TopMetal1 straps
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage pins

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------

# The SRAMs' array supply joins the core supply
add_global_connection -net $supply_net -pin_pattern {^VDD$}        -power
add_global_connection -net $supply_net -pin_pattern {^VDD!$}       -power
add_global_connection -net $supply_net -pin_pattern {^VDDARRAY!$}  -power
add_global_connection -net $ground_net -pin_pattern {^VSS$}        -ground
add_global_connection -net $ground_net -pin_pattern {^VSS!$}       -ground
global_connect

set_voltage_domain -name CORE -power $supply_net -ground $ground_net

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Sized for the 3% drop target (36 mV) at an assumed 100 mW, 83 mA at
# 1.2 V, of which the eight SRAMs take about half. A TopMetal1 strap of 6 um
# carries 1.3 mA over the core height of about 3 ohm, 0.5 mV fed at both
# ends and 2 mV from one end. Rails and SRAM straps add well under 1 mV.
# The pitch is set by routing instead: at 40 um both nets cross every row
# left between the SRAMs, and two cut columns at the rails keep the via
# stacks narrow on Metal2 and Metal4. The width holds TopMetal1 at 30%
# density, above the technology's least of 25%. Metal5 runs parallel to the
# rails and joins nothing over the cells, so its straps are kept to the SRAMs.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $top_strap_width \
    -pitch $top_strap_pitch -offset $top_strap_offset

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns $rail_via_columns

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAM supplies are Metal4 stripes, VDD! in the periphery third and
# VDDARRAY! over the array. Metal5 straps at 25 um cross both parts in
# either orientation and carry them up to TopMetal1.
define_pdn_grid -name sram_grid -macro -cells $sram_masters -voltage_domains CORE \
    -halo $sram_grid_halo -grid_over_boundary

add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_strap_width \
    -pitch $sram_strap_pitch -offset $sram_strap_offset

add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

file delete -force $build_dir/pdn_failed_vias.rpt
pdngen -failed_via_report $build_dir/pdn_failed_vias.rpt

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_supply_pins
check_power_grid -net $supply_net -error_file $build_dir/pdn_vdd.rpt
check_power_grid -net $ground_net -error_file $build_dir/pdn_vss.rpt

save_stage pdn
