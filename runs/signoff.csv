name,figure,value
rdp_lane,bench_latency_cycles,6
rdp_lane,bench_stream_bits_per_cycle,2112
rdp_lane,cell_area_um2,2086.14
rdp_lane,core_area_um2,5794.68
rdp_lane,die_area_um2,6139.93
rdp_lane,excepted_endpoints,172
rdp_lane,exceptions,9
rdp_lane,hold_slack_ns,0.008601
rdp_lane,max_delays_ns,0.8
rdp_lane,period_ns,1
rdp_lane,power_mw,44.3496
rdp_lane,setup_slack_ns,0.041656
rdp_lane,synth_cells,11120
rdp_lane,timed_endpoints,13141
rdp_lane,wire_length_um,85153.1
vostok_rdp,bench_latency_cycles,6
vostok_rdp,bench_stream_bits_per_cycle,2112
vostok_rdp,cell_area_um2,4238.09
vostok_rdp,core_area_um2,101427
vostok_rdp,die_area_um2,102780
vostok_rdp,excepted_endpoints,320
vostok_rdp,exceptions,9
vostok_rdp,hold_slack_ns,0.001804
vostok_rdp,multicycles,15
vostok_rdp,period_ns,1
vostok_rdp,power_mw,379.479
vostok_rdp,setup_slack_ns,0.03229
vostok_rdp,synth_cells,20961
vostok_rdp,timed_endpoints,37199
vostok_rdp,wire_length_um,645146
