name,figure,value
blustery_tcn,bench_hop_cycles,3091
blustery_tcn,bench_latency_cycles,3085
blustery_tcn,bench_load_end_ns,509560
blustery_tcn,cell_area_um2,7738.47
blustery_tcn,core_area_um2,46715.7
blustery_tcn,die_area_um2,50549
blustery_tcn,excepted_endpoints,170
blustery_tcn,exceptions,8
blustery_tcn,hold_slack_ns,0.000623
blustery_tcn,max_delays_ns,1
blustery_tcn,period_ns,1
blustery_tcn,power_mw,104.589
blustery_tcn,setup_slack_ns,0.006173
blustery_tcn,synth_cells,50206
blustery_tcn,timed_endpoints,35994
blustery_tcn,wire_length_um,520114
