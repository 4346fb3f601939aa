name,figure,value
bwm_quadrant,bench_lane_throughput_pct,100
bwm_quadrant,bench_latency_cycles,8
bwm_quadrant,bench_throttle_update_cycles,81
bwm_quadrant,cell_area_um2,10586.2
bwm_quadrant,core_area_um2,17672.4
bwm_quadrant,die_area_um2,17980.6
bwm_quadrant,excepted_endpoints,0
bwm_quadrant,exceptions,4
bwm_quadrant,hold_slack_ns,0.011151
bwm_quadrant,period_ns,0.909
bwm_quadrant,power_mw,69.8701
bwm_quadrant,setup_slack_ns,0.050994
bwm_quadrant,synth_cells,55762
bwm_quadrant,timed_endpoints,54018
bwm_quadrant,wire_length_um,438151
bwm_quadrant_1200,bench_lane_throughput_pct,100
bwm_quadrant_1200,bench_latency_cycles,8
bwm_quadrant_1200,bench_throttle_update_cycles,78
bwm_quadrant_1200,cell_area_um2,10586.2
bwm_quadrant_1200,core_area_um2,17672.4
bwm_quadrant_1200,die_area_um2,17980.6
bwm_quadrant_1200,excepted_endpoints,0
bwm_quadrant_1200,exceptions,4
bwm_quadrant_1200,hold_slack_ns,0.011151
bwm_quadrant_1200,period_ns,0.833
bwm_quadrant_1200,power_mw,74.7089
bwm_quadrant_1200,setup_slack_ns,0.008994
bwm_quadrant_1200,synth_cells,55762
bwm_quadrant_1200,timed_endpoints,54018
bwm_quadrant_1200,wire_length_um,438151
levin_bwm,bench_lane_throughput_pct,100
levin_bwm,bench_latency_cycles,8
levin_bwm,bench_throttle_update_cycles,81
levin_bwm,cell_area_um2,8215.84
levin_bwm,core_area_um2,106854
levin_bwm,die_area_um2,107628
levin_bwm,excepted_endpoints,1026
levin_bwm,exceptions,8
levin_bwm,hold_slack_ns,0.013331
levin_bwm,max_delays_ns,0.909
levin_bwm,period_ns,0.909
levin_bwm,power_mw,300.138
levin_bwm,setup_slack_ns,0.053205
levin_bwm,synth_cells,31930
levin_bwm,timed_endpoints,46180
levin_bwm,wire_length_um,499946
levin_bwm_1200,bench_lane_throughput_pct,100
levin_bwm_1200,bench_latency_cycles,8
levin_bwm_1200,bench_throttle_update_cycles,78
levin_bwm_1200,cell_area_um2,8215.84
levin_bwm_1200,core_area_um2,106854
levin_bwm_1200,die_area_um2,107628
levin_bwm_1200,excepted_endpoints,1026
levin_bwm_1200,exceptions,8
levin_bwm_1200,hold_slack_ns,0.013331
levin_bwm_1200,max_delays_ns,0.833
levin_bwm_1200,period_ns,0.833
levin_bwm_1200,power_mw,320.747
levin_bwm_1200,setup_slack_ns,0.011205
levin_bwm_1200,synth_cells,31930
levin_bwm_1200,timed_endpoints,46180
levin_bwm_1200,wire_length_um,499946
