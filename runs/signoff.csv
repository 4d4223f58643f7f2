name,figure,value
tuba_gen,bench_broadcast_latency_cycles,3
tuba_gen,bench_broadcast_skew_cycles,0
tuba_gen,bench_coefficient_idle_cycles,0
tuba_gen,bench_drift_lane_latency_cycles,3
tuba_gen,bench_drift_lane_latency_interp0_cycles,3
tuba_gen,bench_drift_lane_latency_interp1_cycles,3
tuba_gen,bench_drift_lane_latency_interp2_cycles,3
tuba_gen,bench_drift_lane_latency_interp3_cycles,3
tuba_gen,bench_drift_lane_skew_cycles,0
tuba_gen,bench_segment_cycles,8192
tuba_gen,bench_tile_write_latency_cycles,3
tuba_gen,bench_tile_write_latency_interp0_cycles,3
tuba_gen,bench_tile_write_latency_interp1_cycles,3
tuba_gen,bench_tile_write_latency_interp2_cycles,3
tuba_gen,bench_tile_write_latency_interp3_cycles,3
tuba_gen,bench_tile_write_skew_cycles,0
tuba_gen,cell_area_um2,7384.77
tuba_gen,core_area_um2,26331.5
tuba_gen,die_area_um2,26460
tuba_gen,excepted_endpoints,0
tuba_gen,exceptions,2
tuba_gen,hold_slack_ns,0.009352
tuba_gen,period_ns,0.889
tuba_gen,power_mw,68.6669
tuba_gen,setup_slack_ns,0.005793
tuba_gen,synth_cells,44349
tuba_gen,timed_endpoints,30236
tuba_gen,wire_length_um,215500
tuba_interp,bench_broadcast_latency_cycles,3
tuba_interp,bench_broadcast_skew_cycles,0
tuba_interp,bench_coefficient_idle_cycles,0
tuba_interp,bench_drift_lane_latency_cycles,3
tuba_interp,bench_drift_lane_latency_interp0_cycles,3
tuba_interp,bench_drift_lane_latency_interp1_cycles,3
tuba_interp,bench_drift_lane_latency_interp2_cycles,3
tuba_interp,bench_drift_lane_latency_interp3_cycles,3
tuba_interp,bench_drift_lane_skew_cycles,0
tuba_interp,bench_segment_cycles,8192
tuba_interp,bench_tile_write_latency_cycles,3
tuba_interp,bench_tile_write_latency_interp0_cycles,3
tuba_interp,bench_tile_write_latency_interp1_cycles,3
tuba_interp,bench_tile_write_latency_interp2_cycles,3
tuba_interp,bench_tile_write_latency_interp3_cycles,3
tuba_interp,bench_tile_write_skew_cycles,0
tuba_interp,cell_area_um2,3172.55
tuba_interp,core_area_um2,36427.5
tuba_interp,die_area_um2,36600
tuba_interp,excepted_endpoints,0
tuba_interp,exceptions,2
tuba_interp,hold_slack_ns,0.011519
tuba_interp,period_ns,0.889
tuba_interp,power_mw,88.1933
tuba_interp,setup_slack_ns,-0.108143
tuba_interp,synth_cells,17601
tuba_interp,timed_endpoints,14104
tuba_interp,wire_length_um,242240
tuba_sfg,bench_broadcast_latency_cycles,3
tuba_sfg,bench_broadcast_skew_cycles,0
tuba_sfg,bench_coefficient_idle_cycles,0
tuba_sfg,bench_drift_lane_latency_cycles,3
tuba_sfg,bench_drift_lane_latency_interp0_cycles,3
tuba_sfg,bench_drift_lane_latency_interp1_cycles,3
tuba_sfg,bench_drift_lane_latency_interp2_cycles,3
tuba_sfg,bench_drift_lane_latency_interp3_cycles,3
tuba_sfg,bench_drift_lane_skew_cycles,0
tuba_sfg,bench_segment_cycles,8192
tuba_sfg,bench_tile_write_latency_cycles,3
tuba_sfg,bench_tile_write_latency_interp0_cycles,3
tuba_sfg,bench_tile_write_latency_interp1_cycles,3
tuba_sfg,bench_tile_write_latency_interp2_cycles,3
tuba_sfg,bench_tile_write_latency_interp3_cycles,3
tuba_sfg,bench_tile_write_skew_cycles,0
tuba_sfg,cell_area_um2,3346.81
tuba_sfg,core_area_um2,202303
tuba_sfg,die_area_um2,202986
tuba_sfg,excepted_endpoints,12
tuba_sfg,exceptions,6
tuba_sfg,hold_slack_ns,0.007095
tuba_sfg,period_ns,0.889
tuba_sfg,power_mw,436.976
tuba_sfg,setup_slack_ns,0.020151
tuba_sfg,synth_cells,17037
tuba_sfg,timed_endpoints,17282
tuba_sfg,wire_length_um,357823
