name,figure,value
vcu,bench_block_cycles,9
vcu,bench_buffered_block_cycles,9
vcu,bench_burst48_block_cycles,12
vcu,bench_burst_block_cycles,9
vcu,bench_latency_cycles,18
vcu,bench_latency_port_cycles,31
vcu,cell_area_um2,15703.5
vcu,core_area_um2,51409.1
vcu,die_area_um2,98035.9
vcu,excepted_endpoints,161
vcu,exceptions,10
vcu,hold_slack_ns,0.005707
vcu,max_delays_ns,20.418
vcu,period_ns,0.709
vcu,power_mw,174.056
vcu,setup_slack_ns,0.007535
vcu,synth_cells,61364
vcu,timed_endpoints,91704
vcu,wire_length_um,1.24464e+06
vcu_tile,bench_tile_block_cycles,9
vcu_tile,bench_tile_latency_cycles,8
vcu_tile,cell_area_um2,3196.66
vcu_tile,core_area_um2,5174.73
vcu_tile,die_area_um2,5340.25
vcu_tile,excepted_endpoints,0
vcu_tile,exceptions,2
vcu_tile,hold_slack_ns,0.011205
vcu_tile,period_ns,0.709
vcu_tile,power_mw,9.17742
vcu_tile,setup_slack_ns,0.01821
vcu_tile,synth_cells,17273
vcu_tile,timed_endpoints,13870
vcu_tile,wire_length_um,87546.5
