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
