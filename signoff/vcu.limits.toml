# ogeechee-vcu top level: limits of the specification

kind = "block"
kit = "asap7"
cells = 60000                     # top's own logic, twice its estimate of 30,000

[limits]
ir_drop_pct = 2.5                 # the top's share of the 3% per rail; the tile holds 0.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 2.0    # per SRAM, for power and static IR drop

# clocks, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

# clocks, scan shift
[[timing.clock]]
name = ["clk", "apb_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# west: vertex write, ray records and the core reset
[[timing.port]]
name = ["vtx_wr_*", "ray_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.284]
output_ns = [0.0, 0.284]

# west: APB and its reset
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# east: survivor read
[[timing.port]]
name = ["srv_rd_*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

# north and south: texture return pass-through
[[timing.port]]
name = ["tex_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# scan ports in functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.284]
output_ns = [0.0, 0.320]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# drivers and loads, every port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# sustained workload of the top testbench
[[goal]]
figure = "bench_block_cycles"
max = 9                           # ceil(45/L) at L = 5

[[goal]]
figure = "bench_latency_cycles"
max = 22

# outline, from the tile at 62% of its routed cell area (3,210 um2), four tiles a row,
# 2:1 with the 116.64 um spine and 11.664 um channels: 444.4 x 222.2 um, with room for the grid
[[goal]]
figure = "die_area_um2"
max = 99000

# power and area recovery, release 1.1. At release 1.0 the block read 174.1 mW at TT on the top testbench's
# workload, tiles and SRAMs included (53.1 mW in the top's own cells, 25.1 mW of it in repeaters, the clock
# tree, hold delay cells and port buffers), and the top's own cells took 15,703.5 um2 (3,604 um2 of it in
# repeaters and hold delay cells)
[[goal]]
figure = "power_mw"
max = 165                         # the block, tiles and SRAMs included

[[goal]]
figure = "cell_area_um2"
max = 14500                       # the top's own cells
