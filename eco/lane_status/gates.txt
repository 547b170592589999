# ============================================================================
# gates.txt  Spare gates and moved pins of the lane status change
# ============================================================================

# kind   instance                                   pin  net

# STATUS read select, read strobe and word 2 from the upper address zeros
# and address bits 3:2 (group 15)
spare    spare_15_6_nor2_1                          A    lane_status_upper_n
spare    spare_15_6_nor2_1                          B    _27524_
spare    spare_15_6_nor2_1                          Y    lane_status_word_2
spare    spare_15_4_nand2_1                         A    net4715
spare    spare_15_4_nand2_1                         B    lane_status_word_2
spare    spare_15_4_nand2_1                         Y    lane_status_status_read_n
spare    spare_15_1_inv_2                           A    lane_status_status_read_n
spare    spare_15_1_inv_2                           Y    lane_status_status_read

# REVISION bit 0: word 3 from the upper address zeros and address bits 3:2 (group 0)
spare    spare_0_4_nand2_1                          A    _27520_
spare    spare_0_4_nand2_1                          B    _27521_
spare    spare_0_4_nand2_1                          Y    lane_status_upper_n
spare    spare_0_6_nor2_1                           A    lane_status_upper_n
spare    spare_0_6_nor2_1                           B    _27518_
spare    spare_0_6_nor2_1                           Y    lane_status_word_3
spare    spare_0_8_a21oi_1                          A1   net4715
spare    spare_0_8_a21oi_1                          A2   lane_status_word_3
spare    spare_0_8_a21oi_1                          B1   _27565_
spare    spare_0_8_a21oi_1                          Y    lane_status_data_0_n
spare    spare_0_1_inv_2                            A    lane_status_data_0_n
spare    spare_0_1_inv_2                            Y    lane_status_data_0
move     u_axi_regs.s_axi_rdata\[0\]$_DFFE_PP0P_    D    lane_status_data_0

# LANE_ACTIVE[0], bit 1: select by mux, since the released data bit is 0 at STATUS (group 0)
spare    spare_0_10_mux2_1                          A0   _27583_
spare    spare_0_10_mux2_1                          A1   lane_status_enable_0_7
spare    spare_0_10_mux2_1                          S    lane_status_status_read
spare    spare_0_10_mux2_1                          X    lane_status_data_1
move     u_axi_regs.s_axi_rdata\[1\]$_DFFE_PP0P_    D    lane_status_data_1

# LANE_ACTIVE[1], bit 2 (group 15)
spare    spare_15_10_mux2_1                         A0   _27603_
spare    spare_15_10_mux2_1                         A1   lane_status_enable_1_5
spare    spare_15_10_mux2_1                         S    lane_status_status_read
spare    spare_15_10_mux2_1                         X    lane_status_data_2
move     u_axi_regs.s_axi_rdata\[2\]$_DFFE_PP0P_    D    lane_status_data_2

# LANE_ACTIVE[2], bit 3: AND-OR term and inverter (group 15)
spare    spare_15_8_a21oi_1                         A1   lane_status_status_read
spare    spare_15_8_a21oi_1                         A2   lane_status_enable_2_6
spare    spare_15_8_a21oi_1                         B1   _27614_
spare    spare_15_8_a21oi_1                         Y    lane_status_data_3_n
spare    spare_15_0_inv_1                           A    lane_status_data_3_n
spare    spare_15_0_inv_1                           Y    lane_status_data_3
move     u_axi_regs.s_axi_rdata\[3\]$_DFFE_PP0P_    D    lane_status_data_3

# LANE_ACTIVE[3], bit 4: the second AND term takes the data bit on both inputs (group 0)
spare    spare_0_9_a22oi_1                          A1   lane_status_status_read
spare    spare_0_9_a22oi_1                          A2   lane_status_enable_3_6
spare    spare_0_9_a22oi_1                          B1   _27623_
spare    spare_0_9_a22oi_1                          B2   _27623_
spare    spare_0_9_a22oi_1                          Y    lane_status_data_4_n
spare    spare_0_0_inv_1                            A    lane_status_data_4_n
spare    spare_0_0_inv_1                            Y    lane_status_data_4
move     u_axi_regs.s_axi_rdata\[4\]$_DFFE_PP0P_    D    lane_status_data_4

# Repeaters of lane 0: top band, left channel, bottom band
spare    spare_47_3_buf_2                           A    g_lane\[0\].u_lane.u_col_merge.event_enabled
spare    spare_47_3_buf_2                           X    lane_status_enable_0_1
spare    spare_50_3_buf_2                           A    lane_status_enable_0_1
spare    spare_50_3_buf_2                           X    lane_status_enable_0_2
spare    spare_86_3_buf_2                           A    lane_status_enable_0_2
spare    spare_86_3_buf_2                           X    lane_status_enable_0_3
spare    spare_69_3_buf_2                           A    lane_status_enable_0_3
spare    spare_69_3_buf_2                           X    lane_status_enable_0_4
spare    spare_70_3_buf_2                           A    lane_status_enable_0_4
spare    spare_70_3_buf_2                           X    lane_status_enable_0_5
spare    spare_4_3_buf_2                            A    lane_status_enable_0_5
spare    spare_4_3_buf_2                            X    lane_status_enable_0_6
spare    spare_1_3_buf_2                            A    lane_status_enable_0_6
spare    spare_1_3_buf_2                            X    lane_status_enable_0_7

# Repeaters of lane 1: left channel, bottom band
spare    spare_87_3_buf_2                           A    g_lane\[1\].u_lane.u_col_merge.event_enabled
spare    spare_87_3_buf_2                           X    lane_status_enable_1_1
spare    spare_81_3_buf_2                           A    lane_status_enable_1_1
spare    spare_81_3_buf_2                           X    lane_status_enable_1_2
spare    spare_84_3_buf_2                           A    lane_status_enable_1_2
spare    spare_84_3_buf_2                           X    lane_status_enable_1_3
spare    spare_19_3_buf_2                           A    lane_status_enable_1_3
spare    spare_19_3_buf_2                           X    lane_status_enable_1_4
spare    spare_16_3_buf_2                           A    lane_status_enable_1_4
spare    spare_16_3_buf_2                           X    lane_status_enable_1_5

# Repeaters of lane 2: middle channel, bottom band
spare    spare_55_3_buf_2                           A    g_lane\[2\].u_lane.u_col_merge.event_enabled
spare    spare_55_3_buf_2                           X    lane_status_enable_2_1
spare    spare_73_3_buf_2                           A    lane_status_enable_2_1
spare    spare_73_3_buf_2                           X    lane_status_enable_2_2
spare    spare_74_3_buf_2                           A    lane_status_enable_2_2
spare    spare_74_3_buf_2                           X    lane_status_enable_2_3
spare    spare_22_3_buf_2                           A    lane_status_enable_2_3
spare    spare_22_3_buf_2                           X    lane_status_enable_2_4
spare    spare_20_3_buf_2                           A    lane_status_enable_2_4
spare    spare_20_3_buf_2                           X    lane_status_enable_2_5
spare    spare_17_3_buf_2                           A    lane_status_enable_2_5
spare    spare_17_3_buf_2                           X    lane_status_enable_2_6

# Repeaters of lane 3: right channel, bottom band
spare    spare_59_3_buf_2                           A    g_lane\[3\].u_lane.u_col_merge.event_enabled
spare    spare_59_3_buf_2                           X    lane_status_enable_3_1
spare    spare_89_3_buf_2                           A    lane_status_enable_3_1
spare    spare_89_3_buf_2                           X    lane_status_enable_3_2
spare    spare_78_3_buf_2                           A    lane_status_enable_3_2
spare    spare_78_3_buf_2                           X    lane_status_enable_3_3
spare    spare_10_3_buf_2                           A    lane_status_enable_3_3
spare    spare_10_3_buf_2                           X    lane_status_enable_3_4
spare    spare_6_3_buf_2                            A    lane_status_enable_3_4
spare    spare_6_3_buf_2                            X    lane_status_enable_3_5
spare    spare_2_3_buf_2                            A    lane_status_enable_3_5
spare    spare_2_3_buf_2                            X    lane_status_enable_3_6
