create_clock -name clk -period 10000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# scan enable
# held high for the whole shift, which selects every scan input and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_clk]

# apb
set apb_inputs [get_ports {apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 2000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 2000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# every other port
set inputs [get_ports -filter "direction == input" {rst_n vtx_wr_* ray_* srv_rd_* tex_* scan_*}]
set outputs [get_ports -filter "direction == output" {vtx_wr_* ray_* srv_rd_* tex_* scan_*}]
set_input_delay {*}$outside -max 2000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 2000 $outputs
set_output_delay {*}$outside -min 0 $outputs

# apb crossings
set clk_data_pins [get_pins -of_objects [all_registers -clock clk -edge_triggered -cells] -filter "name == D"]
# With scan_en high every scan flop takes its scan input, so the functional D pins carry nothing in this mode.
# Their paths from apb_clk registers into clk are the synchronized crossings of the functional constraints, and are
# left out of hold here. The chains' own crossings, through the lockup latches into scan inputs, stay timed.
set_false_path -hold -from [all_registers -clock apb_clk -clock_pins] -to $clk_data_pins

# clock gate enables
# Every gate takes scan_en on its test enable, so with scan_en held high its latch holds 1 and the gated clock
# follows the clock whatever the enable does. The enable pins carry nothing in this mode, and their hold checks,
# such as those of the APB registers' gates from apb_clk, are left out.
set gate_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICGx*"] -filter "name == ENA"]
set_false_path -hold -to $gate_enables
# apb_rst_n enters its clk synchronizer as in the functional mode, so it is bounded by its budget and one shift
# period instead of timed against clk
set_max_delay 12000 -ignore_clock_latency -from [get_ports apb_rst_n] -to [get_clocks clk]
# no hold check on the same crossing, which the synchronizer absorbs
set_false_path -hold -from [get_ports apb_rst_n] -to [get_clocks clk]
