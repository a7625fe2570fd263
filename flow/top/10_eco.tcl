source flow/top/common.tcl
set ::clock_tree_built 1
load_stage 10_detail_route $timing_corners
free_hold_cells
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# The last misses are mended on extracted parasitics, routed again and extracted again. The repair sees the
# functional mode alone, so the shift paths keep the hold padding of the tree stage.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
# The port budgets start at the register nearest the mean clock arrival, which is picked when the constraints
# are read. Read at load time, it was picked on the estimates of the database, up to 10 ps away from the
# register that sign-off picks on extracted wires, so the constraints are read again here.
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports $scan_enable_port]
set before [worst_slack -max]
run_hook routed_repair
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set after [worst_slack -max]

# the router's markers after the repair's routing
drt::check_drc -output_file $report_dir/10_eco_drc.rpt
set markers [count_markers $report_dir/10_eco_drc.rpt]

set channel [open $report_dir/10_eco.rpt w]
puts $channel [format "setup before %.1f ps, after %.1f ps" $before $after]
puts $channel "router violations: $markers"
close $channel

save_stage 10_eco
