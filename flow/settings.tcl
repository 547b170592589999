# ============================================================================
# settings.tcl  Layout flow settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------

set design_name   warrigal_enc
set sram_masters  {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# The layout views that sign-off reads: the kit's layout platform where it
# holds one, the kit's own release otherwise. SRAM timing comes from the
# kit's release, because the platform's copy gives the read data's load
# limit in farads on a file in picofarads.
set platform_dir  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef      $platform_dir/lef/sg13g2_tech.lef
set cell_lefs     [list $platform_dir/lef/sg13g2_stdcell.lef]
set slow_libs     [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach master $sram_masters {
    set lef $platform_dir/lef/$master.lef
    if {![file exists $lef]} {
        set lef $kit_dir/sg13g2_sram/lef/$master.lef
    }
    lappend cell_lefs $lef
    lappend slow_libs $kit_dir/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}

# Wire values of the kit's layout flow, so that placement and its reports
# time wires as routing will
set wire_rc_file  $platform_dir/setRC.tcl

set supply_net    VDD
set ground_net    VSS

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set site_name             CoreSite
set target_utilization    0.52
set aspect_ratio          3.0
set max_aspect_ratio      3.3
set utilization_tolerance 0.02

# Die to core margin, a whole number of sites in x and of rows in y
set core_margin_x         10.08
set core_margin_y         11.34

# Radiation monitor corner, as shares of the core from its lower right corner
set keepout_width_share   0.15
set keepout_height_share  0.35
set keepout_layers        {Metal1 Metal2 Metal3 Metal4}

# Macro rows by lane: row A faces its pins down onto the middle channel and
# row B faces them up onto it.
set lane_row              {0 A 1 B 2 A 3 B}
set lane_half             {0 left 1 left 2 right 3 right}
set row_orientation       {A R0 B MX}
set top_band_height       120.0
set macro_halo            10.0
set min_channel_width     80.0
set min_middle_height     150.0

# Tracks: the cells' grid is 0.48 um in x and 0.42 um in y on Metal1 to
# Metal5, which the kit's own track file misses.
set track_layers          {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x         0.48
set track_pitch_y         0.42
set top_track_layer       TopMetal1
set top_track_pitch       2.28
set top_track_offset      1.64

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer_vertical    Metal2
set pin_layer_horizontal  Metal3
set clock_pin_gap         20.0
set frame_pin_pitch       4.0
set left_pin_margin       10.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width            0.44
set top_strap_width       6.0
set top_strap_pitch       40.0
set top_strap_offset      10.0
set rail_via_columns      2
set sram_strap_width      2.0
set sram_strap_pitch      25.0
set sram_strap_offset     4.0
set sram_grid_halo        2.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chain_count      6
set scan_enable_port      scan_en
set scan_input_ports      scan_in
set scan_output_ports     scan_out
set synchronizer_insts    {u_core_reset u_axi_reset}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set signal_layers         Metal2-Metal5
set clock_layers          Metal4-Metal5
set place_density         0.60
set place_seed            1
set channel_density       0.30
