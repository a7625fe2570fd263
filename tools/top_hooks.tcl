proc hook_settings {} {
  # The scan outputs of the eastern tiles miss by far, and repair would otherwise
  # stop at them and leave the merge network's near misses alone.
  set_opt_config -close_reachable 1

  # The spine is less than half full, so area is cheap against period.
  set_opt_config -area_per_period 10
}

# cause of each failing register at global route: logic, wire or skew
proc hook_route_report {} {
  report_failing_paths -format tsv -max_count 60 -file $::report_dir/7_global_route_failing.tsv
}
