name,figure,value
rtu_tile,bench_cycles,30153
rtu_tile,bench_leaf_requests_per_node_test,0.347
rtu_tile,bench_node_tests_per_cycle,3.241
rtu_tile,bench_peak_culling_hits,1
rtu_tile,bench_peak_cycles,102
rtu_tile,bench_peak_from_ns,366.912
rtu_tile,bench_peak_node_returns_per_cycle,4
rtu_tile,bench_peak_to_ns,486.864
rtu_tile,bench_tile_node_test_spread,0.149
rtu_tile,bench_window_end_ns,35071.8
rtu_tile,bench_window_start_ns,737.4
rtu_tile,cell_area_um2,6547.78
rtu_tile,core_area_um2,11460.6
rtu_tile,die_area_um2,11948.4
rtu_tile,excepted_endpoints,0
rtu_tile,exceptions,6
rtu_tile,hold_slack_ns,0.010094
rtu_tile,period_ns,1.176
rtu_tile,power_mw,9.32581
rtu_tile,setup_slack_ns,0.027622
rtu_tile,synth_cells,36551
rtu_tile,timed_endpoints,47091
rtu_tile,wire_length_um,221549
rtu_top,bench_cycles,30153
rtu_top,bench_leaf_requests_per_node_test,0.347
rtu_top,bench_node_tests_per_cycle,3.241
rtu_top,bench_peak_culling_hits,1
rtu_top,bench_peak_cycles,102
rtu_top,bench_peak_from_ns,366.912
rtu_top,bench_peak_node_returns_per_cycle,4
rtu_top,bench_peak_to_ns,486.864
rtu_top,bench_tile_node_test_spread,0.149
rtu_top,bench_window_end_ns,35071.8
rtu_top,bench_window_start_ns,737.4
rtu_top,cell_area_um2,4074.4
rtu_top,core_area_um2,166106
rtu_top,die_area_um2,166106
rtu_top,excepted_endpoints,3556
rtu_top,exceptions,28
rtu_top,hold_slack_ns,0.007039
rtu_top,max_delays_ns,1.176
rtu_top,period_ns,1.176
rtu_top,power_mw,88.5987
rtu_top,setup_slack_ns,0.060922
rtu_top,synth_cells,18166
rtu_top,timed_endpoints,40265
rtu_top,wire_length_um,690639
