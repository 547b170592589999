name,figure,value
warrigal_enc,bench_link_rate_pct,100
warrigal_enc,bench_power_end_ns,34005
warrigal_enc,bench_read_to_frame_cycles,8
warrigal_enc,bench_record_rate_pct,100
warrigal_enc,cell_area_um2,786092
warrigal_enc,core_area_um2,2.29855e+06
warrigal_enc,die_area_um2,2.3765e+06
warrigal_enc,excepted_endpoints,0
warrigal_enc,exceptions,4
warrigal_enc,hold_slack_ns,0.057765
warrigal_enc,period_ns,7.5
warrigal_enc,power_mw,81.691
warrigal_enc,setup_slack_ns,0.425867
warrigal_enc,synth_cells,37462
warrigal_enc,timed_endpoints,32700
warrigal_enc,wire_length_um,3.52115e+06
warrigal_enc_compact,bench_link_rate_pct,100
warrigal_enc_compact,bench_power_end_ns,34260
warrigal_enc_compact,bench_read_to_frame_cycles,8
warrigal_enc_compact,bench_record_rate_pct,100
warrigal_enc_compact,cell_area_um2,811336
warrigal_enc_compact,core_area_um2,2.04871e+06
warrigal_enc_compact,die_area_um2,2.12475e+06
warrigal_enc_compact,excepted_endpoints,0
warrigal_enc_compact,exceptions,4
warrigal_enc_compact,hold_slack_ns,0.028358
warrigal_enc_compact,period_ns,7.5
warrigal_enc_compact,power_mw,79.7699
warrigal_enc_compact,setup_slack_ns,0.668901
warrigal_enc_compact,synth_cells,37459
warrigal_enc_compact,timed_endpoints,32700
warrigal_enc_compact,wire_length_um,3.34091e+06
warrigal_enc_compact_m1,bench_link_rate_pct,100
warrigal_enc_compact_m1,bench_power_end_ns,34260
warrigal_enc_compact_m1,bench_read_to_frame_cycles,8
warrigal_enc_compact_m1,bench_record_rate_pct,100
warrigal_enc_compact_m1,cell_area_um2,811336
warrigal_enc_compact_m1,core_area_um2,2.04871e+06
warrigal_enc_compact_m1,die_area_um2,2.12475e+06
warrigal_enc_compact_m1,excepted_endpoints,0
warrigal_enc_compact_m1,exceptions,4
warrigal_enc_compact_m1,hold_slack_ns,0.028327
warrigal_enc_compact_m1,period_ns,7.5
warrigal_enc_compact_m1,power_mw,79.7804
warrigal_enc_compact_m1,setup_slack_ns,0.667846
warrigal_enc_compact_m1,synth_cells,37436
warrigal_enc_compact_m1,timed_endpoints,32700
warrigal_enc_compact_m1,wire_length_um,3.35058e+06
warrigal_enc_deep,bench_link_rate_pct,100
warrigal_enc_deep,bench_power_end_ns,84525
warrigal_enc_deep,bench_read_to_frame_cycles,8
warrigal_enc_deep,bench_record_rate_pct,100
warrigal_enc_deep,cell_area_um2,820359
warrigal_enc_deep,core_area_um2,2.43847e+06
warrigal_enc_deep,die_area_um2,2.51748e+06
warrigal_enc_deep,excepted_endpoints,0
warrigal_enc_deep,exceptions,4
warrigal_enc_deep,hold_slack_ns,0.005516
warrigal_enc_deep,period_ns,7.5
warrigal_enc_deep,power_mw,95.3377
warrigal_enc_deep,setup_slack_ns,0.429265
warrigal_enc_deep,synth_cells,38407
warrigal_enc_deep,timed_endpoints,33348
warrigal_enc_deep,wire_length_um,3.54793e+06
warrigal_enc_eco,bench_link_rate_pct,100
warrigal_enc_eco,bench_power_end_ns,34005
warrigal_enc_eco,bench_read_to_frame_cycles,8
warrigal_enc_eco,bench_record_rate_pct,100
warrigal_enc_eco,cell_area_um2,790088
warrigal_enc_eco,core_area_um2,2.29855e+06
warrigal_enc_eco,die_area_um2,2.3765e+06
warrigal_enc_eco,excepted_endpoints,0
warrigal_enc_eco,exceptions,4
warrigal_enc_eco,hold_slack_ns,0.0355
warrigal_enc_eco,period_ns,7.5
warrigal_enc_eco,power_mw,81.8466
warrigal_enc_eco,setup_slack_ns,0.611022
warrigal_enc_eco,synth_cells,37462
warrigal_enc_eco,timed_endpoints,32700
warrigal_enc_eco,wire_length_um,3.51912e+06
warrigal_enc_fast,bench_link_rate_pct,100
warrigal_enc_fast,bench_power_end_ns,34005
warrigal_enc_fast,bench_read_to_frame_cycles,8
warrigal_enc_fast,bench_record_rate_pct,100
warrigal_enc_fast,cell_area_um2,795926
warrigal_enc_fast,core_area_um2,2.29855e+06
warrigal_enc_fast,die_area_um2,2.3765e+06
warrigal_enc_fast,excepted_endpoints,0
warrigal_enc_fast,exceptions,4
warrigal_enc_fast,hold_slack_ns,0.015326
warrigal_enc_fast,period_ns,6.666
warrigal_enc_fast,power_mw,90.5102
warrigal_enc_fast,setup_slack_ns,0.58473
warrigal_enc_fast,synth_cells,37206
warrigal_enc_fast,timed_endpoints,32700
warrigal_enc_fast,wire_length_um,3.25324e+06
warrigal_enc_fast_b,bench_link_rate_pct,100
warrigal_enc_fast_b,bench_power_end_ns,34260
warrigal_enc_fast_b,bench_read_to_frame_cycles,8
warrigal_enc_fast_b,bench_record_rate_pct,100
warrigal_enc_fast_b,cell_area_um2,795970
warrigal_enc_fast_b,core_area_um2,2.29855e+06
warrigal_enc_fast_b,die_area_um2,2.3765e+06
warrigal_enc_fast_b,excepted_endpoints,0
warrigal_enc_fast_b,exceptions,4
warrigal_enc_fast_b,hold_slack_ns,0.015326
warrigal_enc_fast_b,period_ns,6.666
warrigal_enc_fast_b,power_mw,90.2764
warrigal_enc_fast_b,setup_slack_ns,0.58473
warrigal_enc_fast_b,synth_cells,37459
warrigal_enc_fast_b,timed_endpoints,32700
warrigal_enc_fast_b,wire_length_um,3.25352e+06
warrigal_enc_low_power,bench_link_rate_pct,100
warrigal_enc_low_power,bench_power_end_ns,34005
warrigal_enc_low_power,bench_read_to_frame_cycles,8
warrigal_enc_low_power,bench_record_rate_pct,100
warrigal_enc_low_power,cell_area_um2,777051
warrigal_enc_low_power,core_area_um2,2.29855e+06
warrigal_enc_low_power,die_area_um2,2.3765e+06
warrigal_enc_low_power,excepted_endpoints,0
warrigal_enc_low_power,exceptions,4
warrigal_enc_low_power,hold_slack_ns,0.007298
warrigal_enc_low_power,period_ns,7.5
warrigal_enc_low_power,power_mw,60.4457
warrigal_enc_low_power,setup_slack_ns,1.06846
warrigal_enc_low_power,synth_cells,33662
warrigal_enc_low_power,timed_endpoints,32890
warrigal_enc_low_power,wire_length_um,3.18856e+06
warrigal_enc_production_b,bench_link_rate_pct,100
warrigal_enc_production_b,bench_power_end_ns,34260
warrigal_enc_production_b,bench_read_to_frame_cycles,8
warrigal_enc_production_b,bench_record_rate_pct,100
warrigal_enc_production_b,cell_area_um2,790131
warrigal_enc_production_b,core_area_um2,2.29855e+06
warrigal_enc_production_b,die_area_um2,2.3765e+06
warrigal_enc_production_b,excepted_endpoints,0
warrigal_enc_production_b,exceptions,4
warrigal_enc_production_b,hold_slack_ns,0.035496
warrigal_enc_production_b,period_ns,7.5
warrigal_enc_production_b,power_mw,81.6193
warrigal_enc_production_b,setup_slack_ns,0.618103
warrigal_enc_production_b,synth_cells,37459
warrigal_enc_production_b,timed_endpoints,32700
warrigal_enc_production_b,wire_length_um,3.51929e+06
