source [file join [file dirname [info script]] common.tcl]

load_stage 6_place {SS FF}

# The platform prices clock wires at 51 ohm/um, while M5 has 19, and the
# tree is routed there.
set_wire_rc -clock -layer $clock_wire_layer

set placed_area [cell_area]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers
set_propagated_clock [all_clocks]

# port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
source [file join $flow_dir path_groups.tcl]
set core_area [core_area]
set cell_area [cell_area]
set flavours [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} { dict incr flavours $flavour }
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]

report_to trial_cts.rpt {
  puts [format "cell area after placement %.1f um2, after tree and repair %.1f um2 (x%.3f)" \
    $placed_area $cell_area [expr {$cell_area / $placed_area}]]
  puts [format "core %.1f um2, utilization %.1f%%, outline for %.0f%%: %.0f um2 of core" \
    $core_area [expr {100.0 * $cell_area / $core_area}] [expr {100 * $target_utilization}] \
    [expr {$cell_area / $target_utilization}]]
  puts [format "cells %d: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $cells \
    {*}[lmap flavour {L R SL} { expr {100.0 * [dict get $flavours $flavour] / $cells} }]]
  report_design_area
  report_clock_skew
  report_clock_latency
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_checks -path_delay max -scenes ss -group_path_count 2 -digits 1
  report_checks -path_delay min -scenes ff -group_path_count 1 -digits 1
}

save_stage 7_trial_cts
