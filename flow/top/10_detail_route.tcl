source flow/top/common.tcl
set ::clock_tree_built 1
load_stage 9_global_route $timing_corners
set_propagated_clock [all_clocks]

# the router's report lists one violation a block
proc count_markers {file} {
  set markers 0
  if {[file exists $file]} {
    set channel [open $file]
    foreach line [split [read $channel] \n] {
      if {[string match violation* [string trim $line]]} {
        incr markers
      }
    }
    close $channel
  }
  return $markers
}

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
