name,figure,value
dwe_tile,bench_cycles,18162
dwe_tile,bench_latency_cycles,9
dwe_tile,bench_pairs_per_cycle,8
dwe_tile,cell_area_um2,3329.93
dwe_tile,core_area_um2,5152.57
dwe_tile,die_area_um2,5487.33
dwe_tile,excepted_endpoints,0
dwe_tile,exceptions,2
dwe_tile,hold_slack_ns,0.004448
dwe_tile,period_ns,0.8889
dwe_tile,power_mw,2.31867
dwe_tile,setup_slack_ns,0
dwe_tile,synth_cells,17985
dwe_tile,timed_endpoints,29964
dwe_tile,wire_length_um,84628.5
dwe_top,bench_cycles,18195
dwe_top,bench_latency_cycles,9
dwe_top,bench_pairs_per_cycle,8
dwe_top,cell_area_um2,1910.77
dwe_top,core_area_um2,68874.8
dwe_top,die_area_um2,72441.4
dwe_top,excepted_endpoints,1990
dwe_top,exceptions,22
dwe_top,hold_slack_ns,0.005886
dwe_top,max_delays_ns,15.8889
dwe_top,period_ns,0.8889
dwe_top,power_mw,23.2384
dwe_top,setup_slack_ns,0
dwe_top,synth_cells,9400
dwe_top,throughput_gpairs_per_s,9
dwe_top,timed_endpoints,14036
dwe_top,wire_length_um,169973
