name,figure,value
warrigal_enc,bench_link_rate_pct,100
warrigal_enc,bench_read_to_frame_cycles,7
warrigal_enc,bench_record_rate_pct,101
warrigal_enc,cell_area_um2,805581
warrigal_enc,core_area_um2,2.29855e+06
warrigal_enc,die_area_um2,2.3765e+06
warrigal_enc,excepted_endpoints,0
warrigal_enc,exceptions,4
warrigal_enc,hold_slack_ns,0.039047
warrigal_enc,period_ns,7.5
warrigal_enc,power_mw,80.671
warrigal_enc,setup_slack_ns,0.49142
warrigal_enc,synth_cells,37965
warrigal_enc,timed_endpoints,33988
warrigal_enc,wire_length_um,3.34864e+06
warrigal_enc_compact,bench_link_rate_pct,100
warrigal_enc_compact,bench_read_to_frame_cycles,7
warrigal_enc_compact,bench_record_rate_pct,101
warrigal_enc_compact,cell_area_um2,831659
warrigal_enc_compact,core_area_um2,2.04871e+06
warrigal_enc_compact,die_area_um2,2.12475e+06
warrigal_enc_compact,excepted_endpoints,0
warrigal_enc_compact,exceptions,4
warrigal_enc_compact,hold_slack_ns,0.080942
warrigal_enc_compact,period_ns,7.5
warrigal_enc_compact,power_mw,80.0336
warrigal_enc_compact,setup_slack_ns,0.991573
warrigal_enc_compact,synth_cells,38017
warrigal_enc_compact,timed_endpoints,33988
warrigal_enc_compact,wire_length_um,3.13486e+06
warrigal_enc_compact_m1,bench_link_rate_pct,100
warrigal_enc_compact_m1,bench_read_to_frame_cycles,7
warrigal_enc_compact_m1,bench_record_rate_pct,101
warrigal_enc_compact_m1,cell_area_um2,831659
warrigal_enc_compact_m1,core_area_um2,2.04871e+06
warrigal_enc_compact_m1,die_area_um2,2.12475e+06
warrigal_enc_compact_m1,excepted_endpoints,0
warrigal_enc_compact_m1,exceptions,4
warrigal_enc_compact_m1,hold_slack_ns,0.080814
warrigal_enc_compact_m1,period_ns,7.5
warrigal_enc_compact_m1,power_mw,80.0462
warrigal_enc_compact_m1,setup_slack_ns,0.993063
warrigal_enc_compact_m1,synth_cells,37829
warrigal_enc_compact_m1,timed_endpoints,33988
warrigal_enc_compact_m1,wire_length_um,3.14389e+06
warrigal_enc_deep,bench_link_rate_pct,100
warrigal_enc_deep,bench_read_to_frame_cycles,7
warrigal_enc_deep,bench_record_rate_pct,100
warrigal_enc_deep,cell_area_um2,851897
warrigal_enc_deep,core_area_um2,2.43847e+06
warrigal_enc_deep,die_area_um2,2.51748e+06
warrigal_enc_deep,excepted_endpoints,0
warrigal_enc_deep,exceptions,4
warrigal_enc_deep,hold_slack_ns,0.031238
warrigal_enc_deep,period_ns,7.5
warrigal_enc_deep,power_mw,96.9664
warrigal_enc_deep,setup_slack_ns,0.306063
warrigal_enc_deep,synth_cells,38377
warrigal_enc_deep,timed_endpoints,34636
warrigal_enc_deep,wire_length_um,3.74106e+06
warrigal_enc_eco,bench_link_rate_pct,100
warrigal_enc_eco,bench_read_to_frame_cycles,7
warrigal_enc_eco,bench_record_rate_pct,101
warrigal_enc_eco,cell_area_um2,807452
warrigal_enc_eco,core_area_um2,2.29855e+06
warrigal_enc_eco,die_area_um2,2.3765e+06
warrigal_enc_eco,excepted_endpoints,0
warrigal_enc_eco,exceptions,4
warrigal_enc_eco,hold_slack_ns,0.045341
warrigal_enc_eco,period_ns,7.5
warrigal_enc_eco,power_mw,80.7093
warrigal_enc_eco,setup_slack_ns,0.496764
warrigal_enc_eco,synth_cells,37965
warrigal_enc_eco,timed_endpoints,33988
warrigal_enc_eco,wire_length_um,3.33599e+06
warrigal_enc_fast,bench_link_rate_pct,100
warrigal_enc_fast,bench_read_to_frame_cycles,7
warrigal_enc_fast,bench_record_rate_pct,101
warrigal_enc_fast,cell_area_um2,816065
warrigal_enc_fast,core_area_um2,2.29855e+06
warrigal_enc_fast,die_area_um2,2.3765e+06
warrigal_enc_fast,excepted_endpoints,0
warrigal_enc_fast,exceptions,4
warrigal_enc_fast,hold_slack_ns,0.03738
warrigal_enc_fast,period_ns,6.666
warrigal_enc_fast,power_mw,92.3496
warrigal_enc_fast,setup_slack_ns,0.500775
warrigal_enc_fast,synth_cells,37561
warrigal_enc_fast,timed_endpoints,33988
warrigal_enc_fast,wire_length_um,3.43109e+06
warrigal_enc_fast_b,bench_link_rate_pct,100
warrigal_enc_fast_b,bench_read_to_frame_cycles,7
warrigal_enc_fast_b,bench_record_rate_pct,101
warrigal_enc_fast_b,cell_area_um2,816097
warrigal_enc_fast_b,core_area_um2,2.29855e+06
warrigal_enc_fast_b,die_area_um2,2.3765e+06
warrigal_enc_fast_b,excepted_endpoints,0
warrigal_enc_fast_b,exceptions,4
warrigal_enc_fast_b,hold_slack_ns,0.037397
warrigal_enc_fast_b,period_ns,6.666
warrigal_enc_fast_b,power_mw,92.161
warrigal_enc_fast_b,setup_slack_ns,0.500775
warrigal_enc_fast_b,synth_cells,38017
warrigal_enc_fast_b,timed_endpoints,33988
warrigal_enc_fast_b,wire_length_um,3.43158e+06
warrigal_enc_low_power,bench_link_rate_pct,100
warrigal_enc_low_power,bench_read_to_frame_cycles,7
warrigal_enc_low_power,bench_record_rate_pct,101
warrigal_enc_low_power,cell_area_um2,795360
warrigal_enc_low_power,core_area_um2,2.29855e+06
warrigal_enc_low_power,die_area_um2,2.3765e+06
warrigal_enc_low_power,excepted_endpoints,0
warrigal_enc_low_power,exceptions,4
warrigal_enc_low_power,hold_slack_ns,0.04559
warrigal_enc_low_power,period_ns,7.5
warrigal_enc_low_power,power_mw,61.0703
warrigal_enc_low_power,setup_slack_ns,0.8284
warrigal_enc_low_power,synth_cells,34055
warrigal_enc_low_power,timed_endpoints,34178
warrigal_enc_low_power,wire_length_um,3.28929e+06
warrigal_enc_production_b,bench_link_rate_pct,100
warrigal_enc_production_b,bench_read_to_frame_cycles,7
warrigal_enc_production_b,bench_record_rate_pct,101
warrigal_enc_production_b,cell_area_um2,807473
warrigal_enc_production_b,core_area_um2,2.29855e+06
warrigal_enc_production_b,die_area_um2,2.3765e+06
warrigal_enc_production_b,excepted_endpoints,0
warrigal_enc_production_b,exceptions,4
warrigal_enc_production_b,hold_slack_ns,0.045347
warrigal_enc_production_b,period_ns,7.5
warrigal_enc_production_b,power_mw,80.5336
warrigal_enc_production_b,setup_slack_ns,0.496732
warrigal_enc_production_b,synth_cells,38017
warrigal_enc_production_b,timed_endpoints,33988
warrigal_enc_production_b,wire_length_um,3.33662e+06
