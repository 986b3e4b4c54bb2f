name,figure,value
isdbt_sync,bench_symbol_cycles,11232
isdbt_sync,cell_area_um2,859465
isdbt_sync,core_area_um2,3.98731e+06
isdbt_sync,die_area_um2,4.01707e+06
isdbt_sync,excepted_endpoints,164
isdbt_sync,exceptions,9
isdbt_sync,hold_slack_ns,0.042518
isdbt_sync,max_delays_ns,26.085
isdbt_sync,period_ns,8.695
isdbt_sync,power_mw,4.91517
isdbt_sync,setup_slack_ns,0.197544
isdbt_sync,synth_cells,39940
isdbt_sync,timed_endpoints,38125
isdbt_sync,wire_length_um,3.76741e+06
