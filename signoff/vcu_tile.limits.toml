# ogeechee-vcu cull tile: limits of the specification

kind = "block"
kit = "asap7"
cells = 78000                     # twice the estimate of 39,000 per tile

[limits]
ir_drop_pct = 0.5                 # the tile's share of the 3% per rail; the top holds 2.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# clock, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

# clock, scan shift
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# tile testbench: one ray-block pair every ceil(45/L) cycles at L = 5
[[goal]]
figure = "bench_tile_block_cycles"
max = 9

# outline at 62% of the routed cell area (3,210 um2) with the core margins, with room for the grid
[[goal]]
figure = "die_area_um2"
max = 5420
