name,figure,value
bwm_quadrant,bench_lane_throughput_pct,100
bwm_quadrant,bench_latency_cycles,8
bwm_quadrant,bench_throttle_update_cycles,81
bwm_quadrant,cell_area_um2,10369
bwm_quadrant,core_area_um2,17598.1
bwm_quadrant,die_area_um2,17905.4
bwm_quadrant,excepted_endpoints,0
bwm_quadrant,exceptions,4
bwm_quadrant,hold_slack_ns,0.01242
bwm_quadrant,period_ns,0.909
bwm_quadrant,power_mw,67.647
bwm_quadrant,setup_slack_ns,0.0126
bwm_quadrant,synth_cells,55150
bwm_quadrant,timed_endpoints,54018
bwm_quadrant,wire_length_um,433758
levin_bwm,bench_lane_throughput_pct,100
levin_bwm,bench_latency_cycles,8
levin_bwm,bench_throttle_update_cycles,81
levin_bwm,cell_area_um2,8021.81
levin_bwm,core_area_um2,106447
levin_bwm,die_area_um2,107220
levin_bwm,excepted_endpoints,1028
levin_bwm,exceptions,8
levin_bwm,hold_slack_ns,0.013077
levin_bwm,max_delays_ns,0.909
levin_bwm,period_ns,0.909
levin_bwm,power_mw,291.295
levin_bwm,setup_slack_ns,0.024245
levin_bwm,synth_cells,31455
levin_bwm,timed_endpoints,46144
levin_bwm,wire_length_um,514690
