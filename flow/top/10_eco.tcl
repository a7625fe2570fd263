source flow/top/common.tcl
set ::clock_tree_built 1
load_stage 10_detail_route $timing_corners
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# The last misses are mended on extracted parasitics, routed again and extracted again. The repair sees the
# functional mode alone, so the shift paths keep the hold padding of the tree stage.
set_case_analysis 0 [get_ports $scan_enable_port]
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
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
