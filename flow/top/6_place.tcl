source flow/top/common.tcl
load_stage 5_scan_stitch

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_routing_adjustments

# every port that switches gets a buffer of its own
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
set flow_worst [expr {[sta::worst_slack_cmd max] * 1e12}]

# The constraints leave scan_en free in the flow, so that repair_design builds its buffer tree and later
# repairs see the shift paths, and hold it low for sign-off's functional mode. Setup is repaired and
# judged in that mode.
set_case_analysis 0 [get_ports $scan_enable_port]
repair_timing -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
set report [open $report_dir/6_place.rpt w]
puts $report [format "functional mode: worst slack %.1f ps, total negative slack %.1f ps, limit -%s ps: %s" \
  $worst [expr {[sta::total_negative_slack_cmd max] * 1e12}] $placed_wns_limit \
  [expr {$worst >= -$placed_wns_limit ? "met" : "missed"}]]
puts $report [format "before timing repair, with scan_en free: worst slack %.1f ps" $flow_worst]
close $report
report_checks -path_delay max -format end -group_path_count 10 -digits 1 >> $report_dir/6_place.rpt
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {slew capacitance fanout} \
  -digits 1 > $report_dir/6_place_paths.rpt
report_checks -path_delay max -to [get_pins -quiet u_merge.available*/D] -group_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $report_dir/6_place_merge.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $report_dir/6_place_hold.rpt
report_design_area > $report_dir/6_place_area.rpt
report_units $report_dir/6_place_units.rpt

save_stage 6_place 1
