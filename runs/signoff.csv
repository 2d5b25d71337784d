name,figure,value
rdp_lane,bench_latency_cycles,6
rdp_lane,bench_stream_bits_per_cycle,2112
rdp_lane,cell_area_um2,2159.62
rdp_lane,core_area_um2,5794.68
rdp_lane,die_area_um2,6139.93
rdp_lane,excepted_endpoints,172
rdp_lane,exceptions,9
rdp_lane,hold_slack_ns,0.008579
rdp_lane,max_delays_ns,0.8
rdp_lane,period_ns,1
rdp_lane,power_mw,44.7012
rdp_lane,setup_slack_ns,0.071582
rdp_lane,synth_cells,11515
rdp_lane,timed_endpoints,13161
rdp_lane,wire_length_um,88047.9
rdp_lane_1g1,bench_latency_cycles,6
rdp_lane_1g1,bench_stream_bits_per_cycle,2112
rdp_lane_1g1,cell_area_um2,2159.62
rdp_lane_1g1,core_area_um2,5794.68
rdp_lane_1g1,die_area_um2,6139.93
rdp_lane_1g1,excepted_endpoints,172
rdp_lane_1g1,exceptions,9
rdp_lane_1g1,hold_slack_ns,0.008579
rdp_lane_1g1,max_delays_ns,0.8
rdp_lane_1g1,period_ns,0.909
rdp_lane_1g1,power_mw,48.3152
rdp_lane_1g1,setup_slack_ns,0.008841
rdp_lane_1g1,synth_cells,11515
rdp_lane_1g1,timed_endpoints,13161
rdp_lane_1g1,wire_length_um,88047.9
vostok_rdp,bench_latency_cycles,6
vostok_rdp,bench_stream_bits_per_cycle,2112
vostok_rdp,cell_area_um2,4251.48
vostok_rdp,core_area_um2,101427
vostok_rdp,die_area_um2,102780
vostok_rdp,excepted_endpoints,320
vostok_rdp,exceptions,9
vostok_rdp,hold_slack_ns,0.000412
vostok_rdp,multicycles,15
vostok_rdp,period_ns,1
vostok_rdp,power_mw,382.996
vostok_rdp,setup_slack_ns,0.091376
vostok_rdp,synth_cells,20708
vostok_rdp,timed_endpoints,37234
vostok_rdp,wire_length_um,668760
vostok_rdp_1g1,bench_latency_cycles,6
vostok_rdp_1g1,bench_stream_bits_per_cycle,2112
vostok_rdp_1g1,cell_area_um2,4251.48
vostok_rdp_1g1,core_area_um2,101427
vostok_rdp_1g1,die_area_um2,102780
vostok_rdp_1g1,excepted_endpoints,320
vostok_rdp_1g1,exceptions,9
vostok_rdp_1g1,hold_slack_ns,0.000412
vostok_rdp_1g1,multicycles,15
vostok_rdp_1g1,period_ns,0.909
vostok_rdp_1g1,power_mw,413.795
vostok_rdp_1g1,setup_slack_ns,0.000376
vostok_rdp_1g1,synth_cells,20708
vostok_rdp_1g1,timed_endpoints,37234
vostok_rdp_1g1,wire_length_um,668760
