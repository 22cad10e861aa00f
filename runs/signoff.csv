name,figure,value
frl_lane,bench_lane_gbps,12.0032
frl_lane,bench_port_mpixel_s,1188
frl_lane,bench_rs_latency_cycles,12
frl_lane,cell_area_um2,2933.36
frl_lane,core_area_um2,6491.72
frl_lane,die_area_um2,6491.72
frl_lane,excepted_endpoints,102
frl_lane,exceptions,8
frl_lane,hold_slack_ns,0.005662
frl_lane,max_delays_ns,1
frl_lane,period_ns,1
frl_lane,power_mw,17.8011
frl_lane,setup_slack_ns,0.146781
frl_lane,synth_cells,20838
frl_lane,timed_endpoints,8880
frl_lane,wire_length_um,101123
frlrx,bench_lane_gbps,12.0032
frlrx,bench_port_mpixel_s,1188
frlrx,bench_rs_latency_cycles,12
frlrx,cell_area_um2,5268.1
frlrx,core_area_um2,73339.2
frlrx,die_area_um2,74442.6
frlrx,excepted_endpoints,1166
frlrx,exceptions,18
frlrx,hold_slack_ns,0.003669
frlrx,max_delays_ns,3.5
frlrx,period_ns,1
frlrx,power_mw,187.394
frlrx,setup_slack_ns,0.043447
frlrx,synth_cells,28368
frlrx,timed_endpoints,33654
frlrx,wire_length_um,253183
