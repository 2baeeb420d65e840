name,figure,value
rtu_tile,bench_busy_from_ns,10387.6
rtu_tile,bench_busy_to_ns,11563.6
rtu_tile,bench_cycles,30153
rtu_tile,bench_leaf_requests_per_node_test,0.347
rtu_tile,bench_node_tests_per_cycle,3.241
rtu_tile,bench_tile_node_test_spread,0.149
rtu_tile,bench_window_end_ns,35071.8
rtu_tile,bench_window_start_ns,737.4
rtu_tile,cell_area_um2,6575.94
rtu_tile,core_area_um2,10393.9
rtu_tile,die_area_um2,10865.7
rtu_tile,excepted_endpoints,0
rtu_tile,exceptions,6
rtu_tile,hold_slack_ns,0.008268
rtu_tile,period_ns,1.176
rtu_tile,power_mw,9.3611
rtu_tile,setup_slack_ns,0.028386
rtu_tile,synth_cells,36934
rtu_tile,timed_endpoints,46548
rtu_tile,wire_length_um,233047
