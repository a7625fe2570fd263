source flow/top/common.tcl
set ::clock_tree_built 1
load_stage 9_global_route $timing_corners
set_propagated_clock [all_clocks]

# global route afresh
# Repair's incremental routes in the stage before leave a few single-track overflows. A route that starts
# afresh from the saved placement, and ranks no net by its slack, clears most of them, and the routed repair
# after detailed routing wins back what that costs in timing. Its cut report gives the spine's final figures.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_routing_adjustments
global_route -congestion_report_file $report_dir/10_congestion.rpt -congestion_iterations $route_congestion_iterations \
  -early_end 0 -critical_nets_percentage 0 -allow_congestion -verbose
write_guides $result_dir/10_global_route.guide
set cut_guide $result_dir/10_global_route.guide
set cut_table $report_dir/10_gcells.csv
set cut_report $report_dir/10_global_route_cuts.rpt
source flow/top/spine_cuts.tcl

proc route_in_detail {} {
  global report_dir min_routing_layer max_routing_layer droute_end_iter
  detailed_route -output_drc $report_dir/10_detail_route_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -droute_end_iter $droute_end_iter -verbose 1
  return [count_markers $report_dir/10_detail_route_drc.rpt]
}

set markers [route_in_detail]
set history [list $markers]

# A further call goes on from the wires that are left. The calls stop once the count no longer falls.
set droute_extra_calls 3
for {set call 1} {$call <= $droute_extra_calls && $markers > 0} {incr call} {
  set markers [route_in_detail]
  lappend history $markers
  if {$markers >= [lindex $history end-1]} {
    break
  }
}

set antennas [check_antennas -report_file $report_dir/10_antennas.rpt]
if {$antennas > 0} {
  repair_antennas
  set markers [route_in_detail]
  lappend history $markers
  set antennas [check_antennas -report_file $report_dir/10_antennas.rpt]
}

# The database is kept with violations left, so that the finish and sign-off show the rest of the layout;
# the report gives their count.
set channel [open $report_dir/10_detail_route.rpt w]
puts $channel "router violations: $markers (after each call: [join $history {, }])"
puts $channel "antenna violations: $antennas"
close $channel

save_stage 10_detail_route
