name,figure,value
rdp_lane,bench_latency_cycles,6
rdp_lane,bench_stream_bits_per_cycle,2112
rdp_lane,cell_area_um2,2127.73
rdp_lane,core_area_um2,5794.68
rdp_lane,die_area_um2,6139.93
rdp_lane,excepted_endpoints,172
rdp_lane,exceptions,9
rdp_lane,hold_slack_ns,0.007859
rdp_lane,max_delays_ns,0.8
rdp_lane,period_ns,1
rdp_lane,power_mw,44.5262
rdp_lane,setup_slack_ns,0.061143
rdp_lane,synth_cells,11380
rdp_lane,timed_endpoints,13161
rdp_lane,wire_length_um,85925.1
rdp_lane_1g1,bench_latency_cycles,6
rdp_lane_1g1,bench_stream_bits_per_cycle,2112
rdp_lane_1g1,cell_area_um2,2127.73
rdp_lane_1g1,core_area_um2,5794.68
rdp_lane_1g1,die_area_um2,6139.93
rdp_lane_1g1,excepted_endpoints,172
rdp_lane_1g1,exceptions,9
rdp_lane_1g1,hold_slack_ns,0.007859
rdp_lane_1g1,max_delays_ns,0.8
rdp_lane_1g1,period_ns,0.909
rdp_lane_1g1,power_mw,48.1229
rdp_lane_1g1,setup_slack_ns,0.021852
rdp_lane_1g1,synth_cells,11380
rdp_lane_1g1,timed_endpoints,13161
rdp_lane_1g1,wire_length_um,85925.1
vostok_rdp,bench_latency_cycles,6
vostok_rdp,bench_stream_bits_per_cycle,2112
vostok_rdp,cell_area_um2,4255.99
vostok_rdp,core_area_um2,101427
vostok_rdp,die_area_um2,102780
vostok_rdp,excepted_endpoints,320
vostok_rdp,exceptions,9
vostok_rdp,hold_slack_ns,0.004256
vostok_rdp,multicycles,15
vostok_rdp,period_ns,1
vostok_rdp,power_mw,381.54
vostok_rdp,setup_slack_ns,0.104797
vostok_rdp,synth_cells,20676
vostok_rdp,timed_endpoints,37199
vostok_rdp,wire_length_um,646025
vostok_rdp_1g1,bench_latency_cycles,6
vostok_rdp_1g1,bench_stream_bits_per_cycle,2112
vostok_rdp_1g1,cell_area_um2,4255.99
vostok_rdp_1g1,core_area_um2,101427
vostok_rdp_1g1,die_area_um2,102780
vostok_rdp_1g1,excepted_endpoints,320
vostok_rdp_1g1,exceptions,9
vostok_rdp_1g1,hold_slack_ns,0.004256
vostok_rdp_1g1,multicycles,15
vostok_rdp_1g1,period_ns,0.909
vostok_rdp_1g1,power_mw,412.194
vostok_rdp_1g1,setup_slack_ns,0.013797
vostok_rdp_1g1,synth_cells,20676
vostok_rdp_1g1,timed_endpoints,37199
vostok_rdp_1g1,wire_length_um,646025
