# ============================================================================
# place.tcl  Global placement, scan stitching, detailed placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage pdn

set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Read register fences
# ----------------------------------------------------------------------------

if {$read_regions} {
    source [file join [file dirname [info script]] read_regions.tcl]
}

# Read registers held at their SRAM data pins while the placer runs
if {$read_register_pins} {
    source [file join [file dirname [info script]] read_register_pins.tcl]
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

if {$spare_cells} {
    source [file join [file dirname [info script]] spare_cells.tcl]
}

# Units held to their bands above and below row B
if {$band_regions} {
    source [file join [file dirname [info script]] band_regions.tcl]
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven \
    -density $place_density -random_seed $place_seed

# The band regions go once the cells stand in their bands: repair buffers
# join no region and would otherwise all be put in the top band, away from
# their nets
if {$band_regions} {
    foreach region [[ord::get_db_block] getRegions] {
        if {[$region getName] in {band_middle band_lower}} {
            foreach group [$region getGroups] {
                odb::dbGroup_destroy $group
            }
            odb::dbRegion_destroy $region
        }
    }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_stitch.tcl]

# ----------------------------------------------------------------------------
# Reset trees
# ----------------------------------------------------------------------------

if {$reset_tree} {
    source [file join [file dirname [info script]] reset_tree.tcl]
}

# ----------------------------------------------------------------------------
# Electrical repair and legal placement
# ----------------------------------------------------------------------------

# scan_en and test_mode are held by case analysis in the functional
# constraints, and repair leaves such nets unbuffered, so the case analysis
# is lifted while the nets are repaired.
unset_case_analysis [get_ports {scan_en test_mode}]
set repair_limits {}
if {$place_wire_limits} {
    set repair_limits [list -max_wire_length $max_wire_length \
        -slew_margin $design_slew_margin -cap_margin $design_slew_margin]
}
estimate_parasitics -placement
repair_design {*}$repair_limits
detailed_placement

# Legalizing moves some cells out of the SRAM rows by up to 200 um, and a
# wire that must then go round a row to a channel breaks its slew limit, so
# the nets are repaired once more on legal places.
estimate_parasitics -placement
repair_design {*}$repair_limits
detailed_placement
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Paths between the bottom band and the middle channel cross row B, and the
# wire model of global placement does not see that they must go round it.
# Setup is repaired on the legal places, where the detour is known.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# The read registers are free again once placement is legal, so that later
# legalizing can make room for the tree and repair buffers.
if {$read_register_pins} {
    foreach inst $read_register_insts {
        $inst setPlacementStatus PLACED
    }
}

# The fences go once the registers are legal. Clock and repair buffers join
# no group, so later stages would push every buffer for these registers out
# of the strips, away from its loads.
foreach region [[ord::get_db_block] getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

global_connect
check_supply_pins

save_stage place
write_verilog $build_dir/place.v
