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
