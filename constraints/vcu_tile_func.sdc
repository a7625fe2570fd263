create_clock -name clk -period 709 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
# the timing views are written without the driver, because the view would count it into every arc
if {![info exists tile_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# scan enable
# sign-off holds scan_en low in this mode, while the flow leaves it free so that repair also sees the shift paths
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set inputs [get_ports {rst_n bc_valid bc_first bc_block* bc_vertex* ray_data* srv_credit* scan_en}]
set_input_delay {*}$outside -max 400 $inputs
set_input_delay {*}$outside -min 0 $inputs
# The scan inputs come from the top's west edge, and those of the eastern tiles over 100 ps of wire, which
# covers the hold of the chain's first flop. Padding that hold in the tile would cost every tile's scan input
# about 100 ps at SS, so the tile counts on 50 ps from the top, which pads the western tiles' inputs itself.
set_input_delay {*}$outside -max 400 [get_ports scan_in*]
set_input_delay {*}$outside -min 50 [get_ports scan_in*]

set outputs [get_ports {bc_credit srv_valid* srv_data*}]
set_output_delay {*}$outside -max 400 $outputs
set_output_delay {*}$outside -min 0 $outputs
# The scan outputs run on to the top's west edge, about 340 um from the eastern tiles, within the top's own
# budget, so the tile keeps them to about 140 ps after the mean clock arrival.
set_output_delay {*}$outside -max 550 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
