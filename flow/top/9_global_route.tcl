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
repair_design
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
close $channel
set route_stage 9_global_route
run_hook route_report

save_stage 9_global_route
