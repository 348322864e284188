name,figure,value
xce,bench_hit_latency_cycles,5
xce,bench_lines_per_cycle,0.9991
xce,bench_walk_step_cycles,5
xce,bench_walk_step_cycles_loaded,5
xce,cell_area_um2,12509.6
xce,core_area_um2,55682.2
xce,die_area_um2,57868
xce,excepted_endpoints,3558
xce,exceptions,8
xce,hold_slack_ns,-0.004127
xce,max_delays_ns,1.176
xce,period_ns,1.176
xce,power_mw,82.8711
xce,setup_slack_ns,0.020714
xce,synth_cells,67593
xce,timed_endpoints,114182
xce,wire_length_um,832339
xce_eco,bench_hit_latency_cycles,5
xce_eco,bench_lines_per_cycle,0.9991
xce_eco,bench_walk_step_cycles,5
xce_eco,cell_area_um2,12741.8
xce_eco,core_area_um2,55682.2
xce_eco,die_area_um2,57868
xce_eco,excepted_endpoints,3554
xce_eco,exceptions,8
xce_eco,hold_slack_ns,0.000531
xce_eco,max_delays_ns,1.176
xce_eco,period_ns,1.176
xce_eco,setup_slack_ns,-0.025323
xce_eco,synth_cells,67228
xce_eco,timed_endpoints,113924
xce_eco,wire_length_um,792356
