source flow/top/common.tcl

# Each corner has a session of its own, because with several loaded the fast view
# takes the slow clock-to-output. The views constraints have no input driver, which
# the model would count into every arc.
set corner SS
if {[info exists ::env(TOP_CORNER)] && $::env(TOP_CORNER) ne ""} {
  set corner [string toupper $::env(TOP_CORNER)]
}
if {$corner ni {SS TT FF}} {
  error "no views for corner $corner"
}
set view [string tolower $corner]

set views_sdc constraints/vcu_views.sdc
if {[info exists ::env(TOP_VIEWS_SDC)] && $::env(TOP_VIEWS_SDC) ne ""} {
  set views_sdc $::env(TOP_VIEWS_SDC)
}

read_timing_views [list $corner]
read_db $result_dir/11_finish.odb
read_spef $result_dir/final.spef
set ::clock_tree_built 1
unset scan_out_reserve
read_sdc $views_sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# views
set abstract_dir [file join [file dirname $result_dir] abstract]
file mkdir $abstract_dir
write_timing_model -library_name vcu_$view -cell_name vcu [file join $abstract_dir vcu_$view.lib]
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [file join $abstract_dir vcu.lef]
}

# report
with_output_to_variable latency {
  report_clock_latency -clocks {clk apb_clk}
  report_clock_latency -clocks clk -include_internal_latency
}
with_output_to_variable model_slack {
  report_worst_slack -max
  report_worst_slack -min
}

# The model leaves scan_en free, and its tree can miss a clk period by far, so
# functional slack is reported with scan_en held low, as sign-off holds it.
set_case_analysis 0 [get_ports $scan_enable_port]
with_output_to_variable functional_slack {
  report_worst_slack -max
  report_worst_slack -min
  report_checks -path_delay max -group_path_count 1 -format summary
  report_checks -path_delay min -group_path_count 1 -format summary
}

set text "corner $view, constraints $views_sdc\n\n$latency\nscan_en free, as in the model\n$model_slack\nscan_en held low\n$functional_slack"
set channel [open $report_dir/12_abstract_$view.rpt w]
puts -nonewline $channel $text
close $channel
puts -nonewline $text
