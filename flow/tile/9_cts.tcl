source [file join [file dirname [info script]] common.tcl]

load_stage 6_place {SS FF}
set gates [clock_gates]

# The platform prices clock wires at 51 ohm/um, while M5 has 19, and the
# tree is routed there.
set_wire_rc -clock -layer $clock_wire_layer

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $final_setup_margin
repair_timing -hold -hold_margin $final_hold_margin
detailed_placement
check_placement

if {[clock_gates] != $gates} { error "clock gates changed from $gates to [clock_gates]" }

estimate_parasitics -placement
source [file join $flow_dir path_groups.tcl]
report_to cts.rpt {
  puts [format "cell area %.1f um2, core %.1f um2, utilization %.1f%%" [cell_area] [core_area] \
    [expr {100.0 * [cell_area] / [core_area]}]]
  puts [vt_mix]
  puts "clock gates: [clock_gates]"
  report_clock_skew
  report_clock_latency
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_checks -path_delay max -scenes ss -group_path_count 1 -format summary
  report_checks -path_delay min -scenes ff -group_path_count 1 -digits 1
}
report_to cts_checks.rpt {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

save_stage 9_cts
