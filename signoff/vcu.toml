include = "signoff/vcu.limits.toml"
design = "designs/vcu.json"
patience = 3

[vars]
tile_slow = "build/vcu_tile/abstract/vcu_tile_ss.lib"
tile_typical = "build/vcu_tile/abstract/vcu_tile_tt.lib"
tile_fast = "build/vcu_tile/abstract/vcu_tile_ff.lib"

[files]
synth = "build/vcu/synth/vcu.v"
def = "build/vcu/layout/final.def"
gds = "build/vcu/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vcu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vcu_shift.sdc"]

# macros
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "vcu_tile"
lef = "build/vcu_tile/abstract/vcu_tile.lef"
gds = "build/vcu_tile/final.gds"
# the tile's own full run, left by make signoff
report = "build/signoff_tile_full/report.json"
lib = { slow = "$tile_slow", typical = "$tile_typical", fast = "$tile_fast" }

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's chains are stitched after placement, and the RTL ties scan_out[7:0] low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the apb_clk tree to the clk tree"

# inputs that the design ignores
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are addressed by word, so the two low address bits are ignored"

[[allow]]
what = "unread_input"
names = [
    "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]",
    "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
    "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]",
    "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"
]
reason = "no register has more than eight writable bits"

[[allow]]
what = "unread_input"
names = [
    "ray_data[116]", "ray_data[117]", "ray_data[118]", "ray_data[119]", "ray_data[120]", "ray_data[121]",
    "ray_data[122]", "ray_data[123]", "ray_data[124]", "ray_data[125]", "ray_data[126]", "ray_data[127]"
]
reason = "the zero field of a ray record is ignored on receipt"

[[allow]]
what = "unread_input"
names = ["vtx_wr_data[255]"]
reason = "the top bit of a vertex row is zero and ignored"

# apb crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_port.request"]
gated_by = ["u_apb.u_regs.port_reset_n"]
reason = "the four-phase request into clk, whose synchronizer the core end holds in reset after an APB reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_regs.acknowledge"]
reason = "the acknowledge back into apb_clk"

[[crossing]]
scheme = "synchroniser"
from = ["apb_rst_n"]
to = ["u_apb.u_regs.u_reset_sync.stage1"]
reason = "the APB reset enters clk as the data of a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["apb_rst_n"]
to = ["u_apb.u_port.*"]
reason = "apb_rst_n comes with the bus and is timed against apb_clk with the bus budget, so the APB end takes it as its synchronous reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_port.request_write", "u_apb.u_port.request_address", "u_apb.u_port.request_data"]
reason = "loaded as the request rises and held until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_regs.response_data", "u_apb.u_regs.response_error"]
reason = "read data and the core-in-reset flag, held by the core end while the acknowledge is high"
