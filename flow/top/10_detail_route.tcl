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
set cut_guide $result_dir/10_global_route.guide
set cut_table $report_dir/10_gcells.csv
set cut_report $report_dir/10_global_route_cuts.rpt

proc route_afresh {} {
  global report_dir route_congestion_iterations cut_guide
  global_route -congestion_report_file $report_dir/10_congestion.rpt -congestion_iterations $route_congestion_iterations \
    -early_end 0 -critical_nets_percentage 0 -allow_congestion -verbose
  write_guides $cut_guide
  uplevel #0 source flow/top/spine_cuts.tcl
}

route_afresh

# local relief
# The spine's rows run full on every horizontal layer, so a route can end a track over in a few gcells. Each
# such gcell gets a placement blockage over it and the gcells around it for one legalization, which moves the
# cells there aside, and the route is made afresh.
set relief_history [list [expr {int($spine_overflow)}]]
for {set round 1} {$round <= $relief_rounds && $spine_overflow > 0} {incr round} {
  set blockages {}
  set last_x [expr {[llength $grid_x] - 1}]
  set last_y [expr {[llength $grid_y] - 1}]
  for {set i 0} {$i < $last_x} {incr i} {
    foreach j $spine_rows {
      foreach layer $layers {
        lassign [dict get $gcells $i $j [$layer getName]] capacity usage
        if {$usage > $capacity} {
          lappend blockages [odb::dbBlockage_create $block \
            [lindex $grid_x [expr {max(0, $i - $relief_reach)}]] [lindex $grid_y [expr {max(0, $j - $relief_reach)}]] \
            [lindex $grid_x [expr {min($last_x, $i + $relief_reach + 1)}]] \
            [lindex $grid_y [expr {min($last_y, $j + $relief_reach + 1)}]]]
          break
        }
      }
    }
  }
  detailed_placement
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  check_placement
  route_afresh
  lappend relief_history [expr {int($spine_overflow)}]
}
set channel [open $report_dir/10_relief.rpt w]
puts $channel "spine overflow after each route: [join $relief_history {, }]"
close $channel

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
