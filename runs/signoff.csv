name,figure,value
colusa_c2c,bench_row_cycles,76
colusa_c2c,cell_area_um2,575938
colusa_c2c,core_area_um2,3.30089e+06
colusa_c2c,die_area_um2,3.4027e+06
colusa_c2c,excepted_endpoints,7582
colusa_c2c,exceptions,24
colusa_c2c,hold_slack_ns,0.043409
colusa_c2c,max_delays_ns,8.51
colusa_c2c,period_ns,8.51
colusa_c2c,power_mw,40.6327
colusa_c2c,setup_slack_ns,0.74887
colusa_c2c,synth_cells,26864
colusa_c2c,timed_endpoints,23300
colusa_c2c,wire_length_um,2.84324e+06
