# ============================================================================
# settings_compact.tcl  Layout settings of the compact outline
# ============================================================================

# Sourced at the end of settings.tcl when FLOW_REVISION is compact. Only the
# settings that differ from the released revisions stand here.

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Same width and sites, 205 rows: die 2664.00 x 797.58 um. The cells and
# SRAMs of the released netlist fill 58.3% of this core at the floorplan.
set frozen_core_size      {2643.84 774.90}
set target_utilization    0.583
set die_height_limit      800.0

# The radiation monitor keeps its released size, which is no longer 15% and
# 35% of the core
set keepout_size          {396.96 306.18}

# The top band holds the column registers and merges alone, 15 rows above
# the macro halo. With 13 rows it was 75.9% dense at the end, and with 14
# rows 74.2%, since the port buffers and hold cells of the 808 column
# inputs come after placement.
set top_band_height       69.56

# Row B macros clear of the keep-out come down 18 rows, so that the middle
# channel holds the write side, lane control, read registers and first
# encoder stage of every lane at about 70%. Over the keep-out the middle
# channel is 149.60 um high.
set row_b_drop            68.04
set min_middle_height     145.0

# Spare groups along every band, within 150 um of every point of the rows
set spare_cells           1
set spare_group           {sg13g2_inv_1 sg13g2_inv_2 sg13g2_buf_1 sg13g2_buf_2
                           sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1
                           sg13g2_a21oi_1 sg13g2_a22oi_1 sg13g2_mux2_1}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# A chain whose band of flops spans a macro row turns at the row. Turned at
# the median height, the chains crossed row A 356 times, a third of the
# 1,208 nets across it.
set scan_row_gap          60.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The write side, lane control, read registers and first encoder stage are
# held to the middle channel, and the later encoder stage, the packers and
# the shared units below row B. Without this the placer spread every unit
# evenly, with 39,000 um2 of the merger and 69,000 um2 of packers above
# row B. With the lower band alone held, half of the write side went to the
# top band, and 1,288 nets had to cross row A through 1,101 tracks.
set band_regions          1

# The channels of row B carry the first encoder stage's registers down to
# the second on Metal2 and Metal4, and stay free of cells
set channel_density       {A 0.30 B 0.0}

# Every read register at its SRAM's data pins, in the middle channel
set read_register_pins    1

# The synchronized core reset reaches its pins through a planned tree with
# an 8x repeater every 400 um, kept from repair
set reset_tree            1
set reset_tree_branch     400
set reset_tree_fixed_levels 4

# The production limit of 0.8 ns applies from the first placement: a 1x
# buffer reaches it at about 600 um of signal wire, and a fifth of each
# limit is kept in hand for the longer routed channel crossings
set max_wire_length       600
set design_slew_margin    20
set place_wire_limits     1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# A leaf cluster took five read registers above lane 1's lowered 256x64 and
# one encoder register 148 um below them, under the macro, and its wire went
# round the row to 154 ps of slew at the typical corner, over sign-off's
# 150 ps. Such a sink moves to a leaf net on its own side. Clusters limited
# to 100 um instead split the AXI registers into leaves of unequal wire, and
# the hand-off SDC's axi_clk reference lay 11.9 ps off the mean.
set clock_leaf_rows       1

# The SRAMs' input hold of about 1 ns needs two delay cells on each of
# their 450 inputs on a balanced tree. Clocked ahead of their registers,
# they need few, so the flow checks the lead as for the 150 MHz grade.
set sram_clock_lead       {0.2 1.5}

# That lead is kept, so the tree has no bound on the skew over every sink
# and misses the 0.6 ns limit with the SRAM clock pins counted. A bound of
# 0.3 ns met it but left the middle band 71.7% dense against 71%, and setup
# fell from +0.95 to +0.29 ns.
set clock_tree_skew       {}

# The column inputs' hold slack lies within hold repair's 50 ps margin, and
# repair put 1,836 buffers in the top band, which took it from 58% to 78%.
# A delay cell as each column input's port buffer meets the margin at once.
set port_delay_cell       {col* sg13g2_dlygate4sd1_1}

# ----------------------------------------------------------------------------
# Routing and repair
# ----------------------------------------------------------------------------

set repair_after_timing   1
set repair_rounds         5
set routed_setup_margin   0.1
