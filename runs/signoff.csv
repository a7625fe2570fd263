name,figure,value
vcu,bench_block_cycles,9
vcu,bench_buffered_block_cycles,9
vcu,bench_burst48_block_cycles,12
vcu,bench_burst_block_cycles,9
vcu,bench_latency_cycles,18
vcu,bench_latency_port_cycles,31
vcu,bench_malformed_rows_before_stop,508
vcu,bench_port_block_cycles,9
vcu,bench_port_burst48_block_cycles,12
vcu,bench_port_burst_block_cycles,9
vcu,bench_vertex_rows_before_stop,508
vcu,cell_area_um2,14440.4
vcu,core_area_um2,51409.1
vcu,die_area_um2,98035.9
vcu,excepted_endpoints,503
vcu,exceptions,11
vcu,hold_slack_ns,0.00619
vcu,max_delays_ns,20.418
vcu,period_ns,0.709
vcu,power_mw,157.133
vcu,setup_slack_ns,0.017158
vcu,synth_cells,61484
vcu,timed_endpoints,92040
vcu,wire_length_um,1.28447e+06
vcu_tile,bench_tile_block_cycles,9
vcu_tile,bench_tile_latency_cycles,8
vcu_tile,cell_area_um2,3196.59
vcu_tile,core_area_um2,5174.73
vcu_tile,die_area_um2,5340.25
vcu_tile,excepted_endpoints,0
vcu_tile,exceptions,2
vcu_tile,hold_slack_ns,0.011282
vcu_tile,period_ns,0.709
vcu_tile,power_mw,8.33624
vcu_tile,setup_slack_ns,0.016831
vcu_tile,synth_cells,17303
vcu_tile,timed_endpoints,13874
vcu_tile,wire_length_um,86575.9
