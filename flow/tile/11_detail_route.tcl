source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 10_global_route {SS FF}
set_propagated_clock [all_clocks]

set drc_report [file join $report_dir detail_route_drc.rpt]
detailed_route -output_drc $drc_report -verbose 1

set antennas [check_antennas -report_file [file join $report_dir detail_route_antennas.rpt]]
if {$antennas > 0} {
  repair_antennas
  detailed_route -output_drc $drc_report -verbose 1
  set antennas [check_antennas -report_file [file join $report_dir detail_route_antennas.rpt]]
}

# the router's report lists one violation a block
set markers 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  foreach line [split [read $channel] \n] {
    if {[string match violation* [string trim $line]]} { incr markers }
  }
  close $channel
}
report_to detail_route.rpt {
  puts "router violations: $markers"
  puts "antenna violations: $antennas"
}
if {$markers > 0} { error "$markers routing violations are left, see $drc_report" }

save_stage 11_detail_route
