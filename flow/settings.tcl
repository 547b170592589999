# ============================================================================
# settings.tcl  Layout flow settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------

set design_name   warrigal_enc

# The deep derivative's event buffers are the 512-word macros
set sram_words    256
if {[info exists ::env(FLOW_REVISION)] && $::env(FLOW_REVISION) eq "deep"} {
    set sram_words 512
}
set sram_masters  [list RM_IHPSG13_1P_${sram_words}x32_c2_bm_bist RM_IHPSG13_1P_${sram_words}x64_c2_bm_bist]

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

# Clock wire values in kohm and pF per um over those of the kit's file: the
# mean of Metal4 and Metal5, on which the tree is routed. The kit's file
# gives clock wires four times the resistance, so a tree balanced on it
# spread from 0.11 to 0.23 ns of skew at the fast corner once routed.
set clock_wire_rc {6.58e-4 1.26e-4}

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

# Core fixed at RTL freeze (width and height in um); empty to size the core
# from the synthesized area again
set frozen_core_size      {2643.84 869.40}

# Die to core margin, a whole number of sites in x and of rows in y
set core_margin_x         10.08
set core_margin_y         11.34

# Radiation monitor corner, as shares of the core from its lower right corner
set keepout_width_share   0.15
set keepout_height_share  0.35

# Keep-out width and height in um, where the shares do not give them
set keepout_size          {}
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

# Lowering in um of the row B macros that do not stand over the keep-out
set row_b_drop            0.0

# The blockage of a row B channel between two lowered macros ends at their
# top, not at the top of the macro over the keep-out
set lowered_channel_top   0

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

# Least gap in um between the flops of a chain's band at which the chain
# turns there rather than at the band's median height; 0 turns at the
# median
set scan_row_gap          0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set signal_layers         Metal2-Metal5
set clock_layers          Metal4-Metal5
set place_density         0.60
set place_seed            1
set channel_density       {A 0.30 B 0.30}

# Units held by regions to the bands above and below row B, from the band
# file that make writes beside the power grid's database
set band_regions          0

# Spare cell groups, off unless a revision sets them: masters of each group,
# the tie cell of its inputs, and the spacing and reach in um
set spare_cells           0
set spare_group           {}
set spare_tie             sg13g2_tielo
set spare_spacing         160.0
set spare_reach           150.0
set spare_area_share      {0.005 0.015}

# Highest die in um that the floorplan check allows; empty allows any
set die_height_limit      {}

# Fences for each lane's read registers and first encoder stage at its
# SRAMs' data pins, whole rows deep at the density below. They are off:
# with them the routed layout came out worse (Run 05), and
# FLOW_READ_REGIONS=1 builds it so.
set read_regions          0
if {[info exists ::env(FLOW_READ_REGIONS)]} {
    set read_regions      $::env(FLOW_READ_REGIONS)
}
set read_region_type      INCLUSIVE
set read_region_density   0.80

# Read registers put on sites beside their SRAM data pins and held there
# through global placement, in a band of so many rows on the pin edge
set read_register_pins    0
set read_register_rows    4

# Reset nets with at least so many pins rebuilt as trees of the given
# fanout, with a buffer cell for each level from the pins up. The groups of
# the lowest levels lie within one band between the macro rows, and the nets
# of the fixed levels are kept from repair. A branch length in um gives each
# longer branch above the band levels its own repeaters, which are kept from
# repair too where every level is fixed.
set reset_tree            0
set reset_pin             RESET_B
set reset_tree_min_sinks  256
set reset_tree_fanout     8
set reset_tree_buffers    {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_16}
set reset_tree_band_levels 2
set reset_tree_fixed_levels 2
set reset_tree_branch     0
set reset_tree_repeater   sg13g2_buf_8

# Branch repeaters on a path through the channels of the macro rows rather
# than on the straight line
set reset_tree_channels   0

# ----------------------------------------------------------------------------
# Timing scenes
# ----------------------------------------------------------------------------

set fast_libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $sram_masters {
    lappend fast_libs $kit_dir/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}

# Extraction of the routed layout: the kit's nominal rules, with the
# capacitance spread of its other rule sets taken as the slow and fast
# corners' wires
set extraction_rules      $platform_dir/IHP_rcx_patterns.rules
set corner_capacitance    {slow 1.12 fast 0.88}

# Test ports, held by case analysis in both modes. The flow's shift mode
# leaves them free, because the timer gives a held net no slew and would
# never repair the long nets that fan them out.
set test_ports            {scan_en test_mode}

# Cells that no repair may add: clock gates, the signal hold cell, latches,
# three-state drivers and the flop that the platform bars
set repair_dont_use       {sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_dlh* sg13g2_dll*
                           sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dfrbp_2}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Tie cells with their pin and the value they hold, and the repeaters that
# may stand between a tie cell and its loads
set tie_cells             {sg13g2_tiehi {L_HI 1} sg13g2_tielo {L_LO 0}}
set buffer_pattern        sg13g2_buf_*
set inverter_pattern      sg13g2_inv_*

set clock_ports           {clk}
set clock_buffers         {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_gate_master     sg13g2_slgcp_1
set clock_fanout          8

# Sinks of a leaf net on the other side of a macro row from its driver
# moved to a leaf net on their own side whose driver is within reach (um)
set clock_leaf_rows       0
set clock_leaf_reach      100.0

# Input ports, by pattern, whose port buffer becomes the given delay cell;
# empty keeps the buffers
set port_delay_cell       {}

# Shift-mode clocks taken off before the constraints are read again after
# the tree, so that the functional port budgets see no ideal shift clock.
# With that clock still loaded, an AXI register became the reference of
# every functional port, and port paths missed hold by up to 1.29 ns.
set tree_constraints_alone 1

# Slew aim in ns at the slow corner for the tree's clock pins. Sign-off holds
# clock pins to 150 ps at the typical corner, which is about 0.19 ns at the
# slow one. Aimed at the 0.6 ns limit, a tree left two pins at 165 ps
# (0.209 ns slow), so it aims at 0.17 ns.
set clock_sink_slew       0.17

# Window of the SRAM clocks' lead over their read registers in ns, checked
# once the tree is built; empty checks nothing
set sram_clock_lead       {}

# Skew in ns over every clock sink, SRAM clock pins included, to which the
# tree is built; empty leaves it unbounded. Unbounded, the tree spends skew
# on the read paths and clocked the SRAMs up to 0.9 ns ahead of their read
# registers, 1.114 ns of skew once routed. The bound leaves the SRAMs about
# 0.2 ns of lead, which the 7.5 ns read path does not need, and routing adds
# about 0.15 ns to it.
set clock_tree_skew       0.3

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

set setup_margin          0.100
set hold_margin           0.050

# Longest signal wire without a repeater, in um. Nets that cross a macro
# row through a channel come out far longer than they were placed, so they
# are cut up before routing rather than repaired after it.
set max_wire_length       1000

# Share of each slew and capacitance limit, in percent, that electrical
# repair before routing keeps in hand
set design_slew_margin    0

# Placement repairs with the tool's own wire limit unless this is set
set place_wire_limits     0

# Electrical repair once more after timing repair on the global routes, for
# the long wires that setup repair's buffers leave
set repair_after_timing   0

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# Capacity held back for the detailed router, by layer. None is: the
# channels between the macros need every track, and holding back 0.65 of
# Metal2 and 0.50 of Metal3 left them short by thousands of tracks, while
# the detailed router clears the full route.
set route_adjustments     {Metal2 0.00 Metal3 0.00 Metal4 0.00 Metal5 0.00}
set antenna_diode         sg13g2_antennanp
set antenna_margin        10

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

set antenna_rounds        3

# Repair on extracted wires: rounds at most, and the share of each slew and
# capacitance limit kept in hand, in percent
set repair_rounds         3
set routed_slew_margin    10

# Setup slack in ns under which a routed scene gets another round of setup
# repair, though it meets
set routed_setup_margin   0.0

# Buffers in the channel of a macro row for nets that cross it and are still
# over their limit after a round of repair. Write-data nets of lane 0 run
# from the top band round the 256x64 macro to its pins (1.205 ns against
# 1.2 ns after three rounds, run 41), and repair buffers them on the
# straight line over the macro, where no cell can stand.
set channel_buffers       1
set channel_buffer        sg13g2_buf_4

# Routed length in um over which a net across a macro row gets a channel
# buffer in the first round of repair; 0 leaves it to the slew
set channel_buffer_length 0

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

# Plain fillers only: the kit's decap cells break its Metal1 spacing rule
set filler_cells          {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# Layouts of the cells and SRAMs, from the same place as their LEF views
set cell_gds_files [list $platform_dir/gds/sg13g2_stdcell.gds]
foreach master $sram_masters {
    set gds $platform_dir/gds/$master.gds
    if {![file exists $gds]} {
        set gds $kit_dir/sg13g2_sram/gds/$master.gds
    }
    lappend cell_gds_files $gds
}
set layer_map_file        $platform_dir/sg13g2.map
set layout_tech_file      $platform_dir/sg13g2.lyt

# Cells of the SRAM views that hold no shapes of their own
set empty_cell_pattern    {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}

# ----------------------------------------------------------------------------
# Revision
# ----------------------------------------------------------------------------

# The 150 MHz grade, the compact outline and the deep derivative take their
# own settings on top of these
set flow_revision base
if {[info exists ::env(FLOW_REVISION)]} {
    set flow_revision $::env(FLOW_REVISION)
}
if {$flow_revision ne "base"} {
    source [file join [file dirname [info script]] settings_$flow_revision.tcl]
}
