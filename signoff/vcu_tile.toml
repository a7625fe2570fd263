include = "signoff/vcu_tile.limits.toml"
design = "designs/vcu_tile.json"

[files]
synth = "build/vcu_tile/synth/vcu_tile.v"
def = "build/vcu_tile/final.def"
gds = "build/vcu_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vcu_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vcu_tile_shift.sdc"]

# port budgets
# every broadcast, ray and survivor port and the reset lands on or leaves from a register at
# the tile's edge, so the top's wire to the column register has the rest of the period
[[timing.port]]
name = ["bc_*", "ray_*", "srv_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# the scan ports run across the top to its west edge, so the tile keeps its outputs short and counts on
# the top for the hold of its inputs
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.05, 0.4]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.05, 2.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# inputs that the tile ignores
[[allow]]
what = "unread_input"
names = [
    "ray_data[113]", "ray_data[114]", "ray_data[115]", "ray_data[116]", "ray_data[117]", "ray_data[118]",
    "ray_data[119]", "ray_data[120]", "ray_data[121]", "ray_data[122]", "ray_data[123]", "ray_data[124]",
    "ray_data[125]", "ray_data[126]", "ray_data[127]"
]
reason = "the tile index, which the top uses to steer the record, and the zero field of the ray record"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and the RTL ties scan_out low"
