name,figure,value
colusa_c2c,bench_mbist_cycles,12304
colusa_c2c,bench_mbist_end_ns,105269
colusa_c2c,bench_mbist_start_ns,309
colusa_c2c,bench_row_cycles,76
colusa_c2c,cell_area_um2,623698
colusa_c2c,core_area_um2,3.30089e+06
colusa_c2c,die_area_um2,3.4027e+06
colusa_c2c,excepted_endpoints,13352
colusa_c2c,exceptions,29
colusa_c2c,hold_slack_ns,0.088145
colusa_c2c,max_delays_ns,8.51
colusa_c2c,period_ns,8.51
colusa_c2c,power_mw,30.8316
colusa_c2c,setup_slack_ns,0.994122
colusa_c2c,synth_cells,26108
colusa_c2c,timed_endpoints,27190
colusa_c2c,wire_length_um,3.01781e+06
colusa_c2c_133,bench_mbist_cycles,12307
colusa_c2c_133,bench_mbist_end_ns,92869
colusa_c2c_133,bench_mbist_start_ns,309
colusa_c2c_133,bench_row_cycles,76
colusa_c2c_133,cell_area_um2,646447
colusa_c2c_133,core_area_um2,3.30089e+06
colusa_c2c_133,die_area_um2,3.4027e+06
colusa_c2c_133,excepted_endpoints,13362
colusa_c2c_133,exceptions,29
colusa_c2c_133,hold_slack_ns,0.097553
colusa_c2c_133,max_delays_ns,14.6
colusa_c2c_133,period_ns,7.5
colusa_c2c_133,power_mw,35.9828
colusa_c2c_133,setup_slack_ns,0.290906
colusa_c2c_133,synth_cells,27184
colusa_c2c_133,timed_endpoints,27196
colusa_c2c_133,wire_length_um,3.1399e+06
colusa_c2c_compact,bench_mbist_cycles,12307
colusa_c2c_compact,bench_mbist_end_ns,92869
colusa_c2c_compact,bench_mbist_start_ns,309
colusa_c2c_compact,bench_row_cycles,76
colusa_c2c_compact,cell_area_um2,665426
colusa_c2c_compact,core_area_um2,2.77431e+06
colusa_c2c_compact,die_area_um2,2.86774e+06
colusa_c2c_compact,excepted_endpoints,13362
colusa_c2c_compact,exceptions,29
colusa_c2c_compact,hold_slack_ns,0.077906
colusa_c2c_compact,max_delays_ns,14.6
colusa_c2c_compact,period_ns,7.5
colusa_c2c_compact,power_mw,35.6182
colusa_c2c_compact,setup_slack_ns,0.278519
colusa_c2c_compact,synth_cells,27184
colusa_c2c_compact,timed_endpoints,27196
colusa_c2c_compact,wire_length_um,3.29144e+06
colusa_c2c_eco,bench_row_cycles,76
colusa_c2c_eco,cell_area_um2,571543
colusa_c2c_eco,core_area_um2,3.30089e+06
colusa_c2c_eco,die_area_um2,3.4027e+06
colusa_c2c_eco,excepted_endpoints,12140
colusa_c2c_eco,exceptions,28
colusa_c2c_eco,hold_slack_ns,0.092342
colusa_c2c_eco,max_delays_ns,8.51
colusa_c2c_eco,period_ns,8.51
colusa_c2c_eco,power_mw,30.9342
colusa_c2c_eco,setup_slack_ns,1.03031
colusa_c2c_eco,synth_cells,23510
colusa_c2c_eco,timed_endpoints,23762
colusa_c2c_eco,wire_length_um,2.58216e+06
colusa_c2c_eco2,bench_mbist_cycles,12304
colusa_c2c_eco2,bench_mbist_end_ns,105269
colusa_c2c_eco2,bench_mbist_start_ns,309
colusa_c2c_eco2,bench_row_cycles,76
colusa_c2c_eco2,cell_area_um2,623698
colusa_c2c_eco2,core_area_um2,3.30089e+06
colusa_c2c_eco2,die_area_um2,3.4027e+06
colusa_c2c_eco2,excepted_endpoints,13362
colusa_c2c_eco2,exceptions,29
colusa_c2c_eco2,hold_slack_ns,0.088342
colusa_c2c_eco2,max_delays_ns,8.51
colusa_c2c_eco2,period_ns,8.51
colusa_c2c_eco2,power_mw,30.8393
colusa_c2c_eco2,setup_slack_ns,0.994101
colusa_c2c_eco2,synth_cells,26006
colusa_c2c_eco2,timed_endpoints,27196
colusa_c2c_eco2,wire_length_um,3.02329e+06
colusa_c2c_eco3,bench_mbist_cycles,12307
colusa_c2c_eco3,bench_mbist_end_ns,92869
colusa_c2c_eco3,bench_mbist_start_ns,309
colusa_c2c_eco3,bench_row_cycles,76
colusa_c2c_eco3,cell_area_um2,715988
colusa_c2c_eco3,core_area_um2,2.77431e+06
colusa_c2c_eco3,die_area_um2,2.86774e+06
colusa_c2c_eco3,excepted_endpoints,13390
colusa_c2c_eco3,exceptions,29
colusa_c2c_eco3,hold_slack_ns,0.090182
colusa_c2c_eco3,max_delays_ns,14.6
colusa_c2c_eco3,period_ns,7.5
colusa_c2c_eco3,power_mw,12.7894
colusa_c2c_eco3,setup_slack_ns,0.202327
colusa_c2c_eco3,synth_cells,27748
colusa_c2c_eco3,timed_endpoints,29364
colusa_c2c_eco3,wire_length_um,3.50086e+06
colusa_c2c_low_power,bench_mbist_cycles,12307
colusa_c2c_low_power,bench_mbist_end_ns,92869
colusa_c2c_low_power,bench_mbist_start_ns,309
colusa_c2c_low_power,bench_row_cycles,76
colusa_c2c_low_power,cell_area_um2,717920
colusa_c2c_low_power,core_area_um2,2.77431e+06
colusa_c2c_low_power,die_area_um2,2.86774e+06
colusa_c2c_low_power,excepted_endpoints,13392
colusa_c2c_low_power,exceptions,29
colusa_c2c_low_power,hold_slack_ns,0.096694
colusa_c2c_low_power,max_delays_ns,14.6
colusa_c2c_low_power,period_ns,7.5
colusa_c2c_low_power,power_mw,12.4665
colusa_c2c_low_power,setup_slack_ns,0.010491
colusa_c2c_low_power,synth_cells,26640
colusa_c2c_low_power,timed_endpoints,29374
colusa_c2c_low_power,wire_length_um,3.44916e+06
