source flow/top/common.tcl
load_stage 5_scan_stitch

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_routing_adjustments

source flow/top/scan_enable_tree.tcl

# every port that switches gets a buffer of its own
estimate_parasitics -placement
buffer_ports -inputs -outputs
# The scan enable is constant under the functional constraints, and the timer then checks no slew on its
# tree. Sign-off checks the tree in both modes, so electrical repair sees the enable free.
unset_case_analysis [get_ports $scan_enable_port]
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]
set flow_worst [expr {[sta::worst_slack_cmd max] * 1e12}]

repair_timing -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
set report [open $report_dir/6_place.rpt w]
puts $report [format "functional mode: worst slack %.1f ps, total negative slack %.1f ps, limit -%s ps: %s" \
  $worst [expr {[sta::total_negative_slack_cmd max] * 1e12}] $placed_wns_limit \
  [expr {$worst >= -$placed_wns_limit ? "met" : "missed"}]]
puts $report [format "before timing repair: worst slack %.1f ps" $flow_worst]
close $report
report_checks -path_delay max -format end -group_path_count 10 -digits 1 >> $report_dir/6_place.rpt
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {slew capacitance fanout} \
  -digits 1 > $report_dir/6_place_paths.rpt
report_checks -path_delay max -to [get_pins -quiet u_merge.available*/D] -group_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $report_dir/6_place_merge.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $report_dir/6_place_hold.rpt
report_design_area > $report_dir/6_place_area.rpt

# the scan_en tree's slews, which the held constant hides in every mode
unset_case_analysis [get_ports $scan_enable_port]
set enable_pins [get_pins -of_objects [get_nets scan_enable_*] -filter "direction == input"]
set worst_slew 0
foreach pin $enable_pins {
  set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
}
set_case_analysis 0 [get_ports $scan_enable_port]
set channel [open $report_dir/6_scan_enable.rpt w]
puts $channel $scan_enable_summary
puts $channel [format "slowest edge at an enable pin: %.1f ps, limit %s ps" $worst_slew $scan_enable_max_slew]
close $channel
if {$worst_slew > $scan_enable_max_slew} {
  error "the scan_en tree is too slow: $worst_slew ps"
}
report_units $report_dir/6_place_units.rpt

save_stage 6_place 1
