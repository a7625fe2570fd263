source flow/top/common.tcl
load_stage 6_place

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_routing_adjustments

# Overflow is let through so that the stage always leaves its congestion report; the cut report below
# holds the spine to zero overflow.
global_route -congestion_report_file $report_dir/7_congestion.rpt -allow_congestion -verbose \
  -guide_file $result_dir/7_global_route.guide

set cut_guide $result_dir/7_global_route.guide
set cut_table $report_dir/7_gcells.csv
set cut_report $report_dir/7_global_route.rpt
source flow/top/spine_cuts.tcl

estimate_parasitics -global_routing
set channel [open $report_dir/7_global_route_timing.rpt w]
puts $channel [format "worst slack %.1f ps, total negative slack %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
close $channel
report_checks -path_delay max -group_path_count 5 -digits 1 >> $report_dir/7_global_route_timing.rpt
set route_stage 7_global_route
run_hook route_report

save_stage 7_global_route
