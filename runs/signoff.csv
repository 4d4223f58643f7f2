name,figure,value
tuba_gen,bench_broadcast_latency_cycles,3
tuba_gen,bench_broadcast_skew_cycles,0
tuba_gen,bench_coefficient_idle_cycles,0
tuba_gen,bench_segment_cycles,8192
tuba_gen,cell_area_um2,7067.39
tuba_gen,core_area_um2,26331.5
tuba_gen,die_area_um2,26460
tuba_gen,excepted_endpoints,0
tuba_gen,exceptions,2
tuba_gen,hold_slack_ns,-0.009289
tuba_gen,period_ns,0.889
tuba_gen,power_mw,67.831
tuba_gen,setup_slack_ns,0.006691
tuba_gen,synth_cells,44564
tuba_gen,timed_endpoints,30236
tuba_gen,wire_length_um,194519
