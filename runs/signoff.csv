name,figure,value
rdp_lane,bench_latency_cycles,6
rdp_lane,bench_stream_bits_per_cycle,2112
rdp_lane,cell_area_um2,2086.11
rdp_lane,core_area_um2,5794.68
rdp_lane,die_area_um2,6139.93
rdp_lane,excepted_endpoints,172
rdp_lane,exceptions,9
rdp_lane,hold_slack_ns,0.006578
rdp_lane,max_delays_ns,0.8
rdp_lane,period_ns,1
rdp_lane,power_mw,44.3759
rdp_lane,setup_slack_ns,0.079946
rdp_lane,synth_cells,11120
rdp_lane,timed_endpoints,13141
rdp_lane,wire_length_um,85286
