name,figure,value
saury_ttd,bench_beam_rate_pct,100
saury_ttd,bench_cycles,61619
saury_ttd,bench_latency_cycles,19
saury_ttd,bench_traffic_end_ns,36194
saury_ttd,bench_traffic_start_ns,1241
saury_ttd,bench_update_interval_cycles,4096
saury_ttd,cell_area_um2,10675.8
saury_ttd,core_area_um2,25716.8
saury_ttd,die_area_um2,27200.4
saury_ttd,excepted_endpoints,1062
saury_ttd,exceptions,18
saury_ttd,hold_slack_ns,0.008095
saury_ttd,max_delays_ns,16.6667
saury_ttd,period_ns,0.888889
saury_ttd,power_mw,66.3941
saury_ttd,setup_slack_ns,0.025339
saury_ttd,synth_cells,63310
saury_ttd,timed_endpoints,54827
saury_ttd,wire_length_um,413626
saury_ttd-1250,bench_beam_rate_pct,100
saury_ttd-1250,bench_cycles,61694
saury_ttd-1250,bench_lane_tracked_checks,12
saury_ttd-1250,bench_latency_cycles,19
saury_ttd-1250,bench_traffic_end_ns,32572
saury_ttd-1250,bench_traffic_start_ns,1141
saury_ttd-1250,bench_update_interval_cycles,4096
saury_ttd-1250,cell_area_um2,11210.3
saury_ttd-1250,core_area_um2,25716.8
saury_ttd-1250,die_area_um2,27200.4
saury_ttd-1250,excepted_endpoints,1062
saury_ttd-1250,exceptions,18
saury_ttd-1250,hold_slack_ns,0.009992
saury_ttd-1250,max_delays_ns,16.4
saury_ttd-1250,period_ns,0.8
saury_ttd-1250,power_mw,72.6204
saury_ttd-1250,setup_slack_ns,0.020893
saury_ttd-1250,synth_cells,66009
saury_ttd-1250,timed_endpoints,54859
saury_ttd-1250,wire_length_um,421043
saury_ttd-1250_at_1125,bench_beam_rate_pct,100
saury_ttd-1250_at_1125,bench_cycles,61619
saury_ttd-1250_at_1125,bench_lane_tracked_checks,12
saury_ttd-1250_at_1125,bench_latency_cycles,19
saury_ttd-1250_at_1125,bench_traffic_end_ns,36194
saury_ttd-1250_at_1125,bench_traffic_start_ns,1241
saury_ttd-1250_at_1125,bench_update_interval_cycles,4096
saury_ttd-1250_at_1125,cell_area_um2,11210.3
saury_ttd-1250_at_1125,core_area_um2,25716.8
saury_ttd-1250_at_1125,die_area_um2,27200.4
saury_ttd-1250_at_1125,excepted_endpoints,1062
saury_ttd-1250_at_1125,exceptions,18
saury_ttd-1250_at_1125,hold_slack_ns,0.009992
saury_ttd-1250_at_1125,max_delays_ns,16.6667
saury_ttd-1250_at_1125,period_ns,0.888889
saury_ttd-1250_at_1125,power_mw,68.2531
saury_ttd-1250_at_1125,setup_slack_ns,0.087873
saury_ttd-1250_at_1125,synth_cells,66009
saury_ttd-1250_at_1125,timed_endpoints,54859
saury_ttd-1250_at_1125,wire_length_um,421043
saury_ttd-compact,bench_beam_rate_pct,100
saury_ttd-compact,bench_cycles,61694
saury_ttd-compact,bench_lane_tracked_checks,12
saury_ttd-compact,bench_latency_cycles,19
saury_ttd-compact,bench_traffic_end_ns,32572
saury_ttd-compact,bench_traffic_start_ns,1141
saury_ttd-compact,bench_update_interval_cycles,4096
saury_ttd-compact,cell_area_um2,11218.9
saury_ttd-compact,core_area_um2,23290.7
saury_ttd-compact,die_area_um2,24727.7
saury_ttd-compact,excepted_endpoints,1062
saury_ttd-compact,exceptions,18
saury_ttd-compact,hold_slack_ns,0.008937
saury_ttd-compact,max_delays_ns,16.4
saury_ttd-compact,period_ns,0.8
saury_ttd-compact,power_mw,72.7612
saury_ttd-compact,setup_slack_ns,0.023589
saury_ttd-compact,synth_cells,65799
saury_ttd-compact,timed_endpoints,54843
saury_ttd-compact,wire_length_um,396265
saury_ttd-compact_at_1125,bench_beam_rate_pct,100
saury_ttd-compact_at_1125,bench_cycles,61619
saury_ttd-compact_at_1125,bench_lane_tracked_checks,12
saury_ttd-compact_at_1125,bench_latency_cycles,19
saury_ttd-compact_at_1125,bench_traffic_end_ns,36194
saury_ttd-compact_at_1125,bench_traffic_start_ns,1241
saury_ttd-compact_at_1125,bench_update_interval_cycles,4096
saury_ttd-compact_at_1125,cell_area_um2,11218.9
saury_ttd-compact_at_1125,core_area_um2,23290.7
saury_ttd-compact_at_1125,die_area_um2,24727.7
saury_ttd-compact_at_1125,excepted_endpoints,1062
saury_ttd-compact_at_1125,exceptions,18
saury_ttd-compact_at_1125,hold_slack_ns,0.008937
saury_ttd-compact_at_1125,max_delays_ns,16.6667
saury_ttd-compact_at_1125,period_ns,0.888889
saury_ttd-compact_at_1125,power_mw,68.3786
saury_ttd-compact_at_1125,setup_slack_ns,0.074479
saury_ttd-compact_at_1125,synth_cells,65799
saury_ttd-compact_at_1125,timed_endpoints,54843
saury_ttd-compact_at_1125,wire_length_um,396265
saury_ttd-lane_tracked,bench_beam_rate_pct,100
saury_ttd-lane_tracked,bench_cycles,61619
saury_ttd-lane_tracked,bench_lane_tracked_checks,12
saury_ttd-lane_tracked,bench_latency_cycles,19
saury_ttd-lane_tracked,bench_traffic_end_ns,36194
saury_ttd-lane_tracked,bench_traffic_start_ns,1241
saury_ttd-lane_tracked,bench_update_interval_cycles,4096
saury_ttd-lane_tracked,cell_area_um2,10675.8
saury_ttd-lane_tracked,core_area_um2,25716.8
saury_ttd-lane_tracked,die_area_um2,27200.4
saury_ttd-lane_tracked,excepted_endpoints,1062
saury_ttd-lane_tracked,exceptions,18
saury_ttd-lane_tracked,hold_slack_ns,0.008043
saury_ttd-lane_tracked,max_delays_ns,16.6667
saury_ttd-lane_tracked,period_ns,0.888889
saury_ttd-lane_tracked,power_mw,66.3962
saury_ttd-lane_tracked,setup_slack_ns,0.025343
saury_ttd-lane_tracked,synth_cells,65537
saury_ttd-lane_tracked,timed_endpoints,54835
saury_ttd-lane_tracked,wire_length_um,414584
