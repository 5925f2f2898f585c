name,figure,value
dwe_tile,bench_cycles,18162
dwe_tile,bench_latency_cycles,9
dwe_tile,bench_pairs_per_cycle,8
dwe_tile,cell_area_um2,3346.27
dwe_tile,core_area_um2,4828.9
dwe_tile,die_area_um2,5153.16
dwe_tile,excepted_endpoints,0
dwe_tile,exceptions,2
dwe_tile,hold_slack_ns,0.005505
dwe_tile,period_ns,0.8889
dwe_tile,power_mw,2.33768
dwe_tile,setup_slack_ns,0
dwe_tile,synth_cells,17985
dwe_tile,timed_endpoints,29964
dwe_tile,wire_length_um,83642
