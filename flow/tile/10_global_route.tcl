source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 9_cts {SS FF}
set_propagated_clock [all_clocks]
set gates [clock_gates]

global_route -congestion_iterations $route_congestion_iterations \
  -congestion_report_file [file join $report_dir global_route_congestion.rpt] -verbose

# repair on routed wire estimates
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $final_setup_margin
repair_timing -hold -hold_margin $final_hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental

# antennas
set antennas [check_antennas -report_file [file join $report_dir global_route_antennas.rpt]]
if {$antennas > 0} {
  repair_antennas
  check_antennas -report_file [file join $report_dir global_route_antennas.rpt]
}
check_placement

if {[clock_gates] != $gates} { error "clock gates changed from $gates to [clock_gates]" }

estimate_parasitics -global_routing
source [file join $flow_dir path_groups.tcl]
report_to global_route.rpt {
  puts [format "cell area %.1f um2, core %.1f um2, utilization %.1f%%" [cell_area] [core_area] \
    [expr {100.0 * [cell_area] / [core_area]}]]
  puts [vt_mix]
  puts "antenna violations before repair: $antennas"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_checks -path_delay max -scenes ss -group_path_count 1 -format summary
}
report_to global_route_checks.rpt {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

save_stage 10_global_route
