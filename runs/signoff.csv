name,figure,value
isdbt_sync,bench_symbol_cycles,11232
isdbt_sync,cell_area_um2,835464
isdbt_sync,core_area_um2,3.98731e+06
isdbt_sync,die_area_um2,4.01707e+06
isdbt_sync,excepted_endpoints,169
isdbt_sync,exceptions,9
isdbt_sync,hold_slack_ns,0.01093
isdbt_sync,max_delays_ns,26.085
isdbt_sync,period_ns,8.695
isdbt_sync,power_mw,4.41632
isdbt_sync,setup_slack_ns,-0.710237
isdbt_sync,synth_cells,37373
isdbt_sync,timed_endpoints,36691
isdbt_sync,wire_length_um,3.25876e+06
