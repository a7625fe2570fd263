name,figure,value
vcu_tile,bench_tile_block_cycles,9
vcu_tile,bench_tile_latency_cycles,8
vcu_tile,cell_area_um2,3209.92
vcu_tile,core_area_um2,5120.26
vcu_tile,die_area_um2,5340.25
vcu_tile,excepted_endpoints,0
vcu_tile,exceptions,2
vcu_tile,hold_slack_ns,0.01141
vcu_tile,period_ns,0.709
vcu_tile,power_mw,9.28523
vcu_tile,setup_slack_ns,0.017815
vcu_tile,synth_cells,17273
vcu_tile,timed_endpoints,13870
vcu_tile,wire_length_um,88097.9
