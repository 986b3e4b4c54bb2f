name,figure,value
isdbt_sync,bench_symbol_cycles,11232
isdbt_sync,cell_area_um2,889497
isdbt_sync,core_area_um2,3.98731e+06
isdbt_sync,die_area_um2,4.01707e+06
isdbt_sync,excepted_endpoints,169
isdbt_sync,exceptions,9
isdbt_sync,hold_slack_ns,0.04275
isdbt_sync,max_delays_ns,26.085
isdbt_sync,period_ns,8.695
isdbt_sync,power_mw,4.96193
isdbt_sync,setup_slack_ns,-0.160424
isdbt_sync,synth_cells,39766
isdbt_sync,timed_endpoints,37840
isdbt_sync,wire_length_um,3.64642e+06
