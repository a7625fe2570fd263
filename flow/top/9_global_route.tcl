source flow/top/common.tcl
set ::clock_tree_built 1
load_stage 8_cts $timing_corners
free_hold_cells
set_propagated_clock [all_clocks]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_routing_adjustments

# Overflow is let through so that the stage leaves its reports; the cut report holds the spine to zero.
global_route -congestion_report_file $report_dir/9_congestion.rpt -allow_congestion -verbose

# repair on routed wires
estimate_parasitics -global_routing
run_hook global_route

# The scan ports of the eastern columns keep the short buffers that placement gave them, which take twice the
# time of a chain of large inverters over the same 340 um. They are taken out, so that repair builds them anew
# on the routes, all but the buffer at each port. An empty list would strip every buffer, the clock tree too.
set scan_repeaters {}
foreach cell [repeaters_of [scan_port_nets]] {
  if {![port_buffer $cell]} {
    lappend scan_repeaters $cell
  }
}
if {[llength $scan_repeaters] > 0} {
  remove_buffers {*}$scan_repeaters
  estimate_parasitics -global_routing
}

# the reference register of the port budgets, picked again on the routed estimates
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# registers back to the smallest size
# Placement's repair sizes all cells together and leaves thousands of scan flops at x2 to x4, each with more
# than 100 ps of setup slack on its own paths at the finish. Each goes back to x1 where its output and data
# input keep this much setup slack and its output the hold margin. The repairs below mend the slews of the
# weaker outputs and the skew that the smaller clock pins bring.
set register_slack 20
set db [ord::get_db]
set block [ord::get_db_block]
set smallest 0
set smallest_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^SDFHx[234]_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} {
    continue
  }
  set name [$inst getName]
  if {[get_property [get_pins $name/QN] slack_max] * 1e12 < $register_slack} {
    continue
  }
  set small [$db findMaster SDFHx1_ASAP7_75t_$flavour]
  replace_cell [get_cells $name] [$small getName]
  if {[get_property [get_pins $name/QN] slack_max] * 1e12 < $register_slack
      || [get_property [get_pins $name/D] slack_max] * 1e12 < $register_slack
      || [get_property [get_pins $name/QN] slack_min] * 1e12 < $final_hold_margin} {
    replace_cell [get_cells $name] [$master getName]
    continue
  }
  incr smallest
  set smallest_area [expr {$smallest_area + [um [$master getWidth]] * [um [$master getHeight]] \
    - [um [$small getWidth]] * [um [$small getHeight]]}]
}

unset_case_analysis [get_ports $scan_enable_port]
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]
# Setup repair leaves the tree as built and keeps the hold buffers of the tree stage, so that the registers
# stay within the port skew limit and the padding already done stands.
repair_timing -setup -setup_margin $final_setup_margin -skip_last_gasp -skip_buffer_removal
repair_timing -hold -hold_margin $final_hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement

# antennas
set antennas [check_antennas -report_file $report_dir/9_antennas.rpt]
if {$antennas > 0} {
  repair_antennas
  check_antennas -report_file $report_dir/9_antennas.rpt
}

write_guides $result_dir/9_global_route.guide
set cut_guide $result_dir/9_global_route.guide
set cut_table $report_dir/9_gcells.csv
set cut_report $report_dir/9_global_route_cuts.rpt
source flow/top/spine_cuts.tcl

estimate_parasitics -global_routing
report_stage 9_global_route
set channel [open $report_dir/9_global_route.rpt a]
puts $channel "antenna violations before repair: $antennas"
puts $channel [format "registers back at x1: %d, %.1f um2" $smallest $smallest_area]
close $channel
set route_stage 9_global_route
run_hook route_report

save_stage 9_global_route
