create_clock -name clk -period 709 [get_ports clk]
create_clock -name apb_clk -period 5000 [get_ports apb_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# sram derate
# The SRAM has a typical view only, so it gets twice the derate of the cells: on its clock-to-output arc,
# and on its setup and hold checks, whose requirements grow by 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_256x128]

# drivers and loads
# the timing views are written without the driver, because the view would count it into every arc
if {![info exists top_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# scan enable
# Held low in the flow as in sign-off. The scan flops keep an unconditional check on their scan input, so every
# scan hop is still timed against clk with scan_en low, and scan_en itself, held in both modes, is timed in neither.
set_case_analysis 0 [get_ports scan_en]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_clk]

# west: vertex write, ray records, core reset
set west_inputs [get_ports {rst_n vtx_wr_valid vtx_wr_data* ray_valid ray_data*}]
set_input_delay {*}$outside -max 284 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 284 [get_ports {vtx_wr_ready ray_ready}]
set_output_delay {*}$outside -min 0 [get_ports {vtx_wr_ready ray_ready}]

# west: apb
set apb_inputs [get_ports {apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 2000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 2000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# west: scan
set_input_delay {*}$outside -max 284 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
# The flow sets scan_out_reserve, since flat timing takes the budgets from the register nearest the mean
# arrival of all registers, the tiles' included, which lies up to 9 ps earlier than the top's own. Sign-off,
# flat timing and the views read the budget alone.
set scan_out_budget 320
if {[info exists scan_out_reserve]} {
    set scan_out_budget [expr {320 + $scan_out_reserve}]
}
set_output_delay {*}$outside -max $scan_out_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# east: survivor read
set_input_delay {*}$outside -max 320 [get_ports srv_rd_ready]
set_input_delay {*}$outside -min 0 [get_ports srv_rd_ready]
set east_outputs [get_ports {srv_rd_valid srv_rd_data* srv_rd_last}]
set_output_delay {*}$outside -max 320 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# north and south: texture pass-through
set_input_delay {*}$outside -max 355 [get_ports tex_in*]
set_input_delay {*}$outside -min 0 [get_ports tex_in*]
set_output_delay {*}$outside -max 355 [get_ports tex_out*]
set_output_delay {*}$outside -min 0 [get_ports tex_out*]

# apb crossings
# the request enters clk through a two-flop synchronizer, and the address and write data it qualifies are held
# until the acknowledge returns, so every apb_clk to clk path is bounded to one clk period instead of timed
set_max_delay 709 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
# no hold check between the unrelated clocks, where the synchronizers and the held data absorb any early change
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
# the acknowledge and the core-in-reset flag enter apb_clk through two-flop synchronizers, and the read data is held
# while they qualify it, so every clk to apb_clk path is bounded to one apb_clk period
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
# no hold check between the unrelated clocks, for the same reason as into clk
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
# apb_rst_n enters its clk synchronizer 2.0 ns after apb_clk, and the bound counts from that edge, so it is the
# port budget plus one clk period
set_max_delay 2709 -ignore_clock_latency -from [get_ports apb_rst_n] -to [get_clocks clk]
