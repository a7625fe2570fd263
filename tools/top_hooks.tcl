proc hook_settings {} {
  # The scan outputs of the eastern tiles miss by far, and repair would otherwise
  # stop at them and leave the merge network's near misses alone.
  set_opt_config -close_reachable 1

  # The spine is less than half full, so area is cheap against period.
  set_opt_config -area_per_period 10

  # The scan ports of the two eastern columns cross 220 to 340 um of spine within the west ports'
  # budgets, and the survivor bus of tile 4 crosses the whole vertex SRAM group in the rows below it. Both are kept
  # to M6 and M7, which have 40% less resistance than M4 and pass over the SRAMs.
  set_net_routing -layers M6-M7 [concat [scan_port_nets] [west_survivor_nets]]
}

# The tree builder's skew limit, and the tree built for balance alone, without the builder's own passes on the
# data paths (-no_timing). On the placement of the vertex port and survivor list mends those passes made 2,174
# tree buffers and 37 ps more latency where 1,406 served, the repairs after the tree padded hold on the later
# leaves, and the finished top came to 14,569 um2 of own cells; built for balance alone it came to 14,301.
# Setup and hold are left to the repairs after the tree.
proc hook_cts {} {
  set ::cts_options [list -max_skew $::clock_max_skew -no_timing]
}

# cause of each failing register at global route: logic, wire or skew
proc hook_route_report {} {
  report_failing_paths -format tsv -max_count 60 -file $::report_dir/${::route_stage}_failing.tsv
}

proc hook_global_route {} {
  # long late wires get room on the upper layers while timing is repaired on global routes
  set_opt_config -wide_late_nets 1

  # Without this, repair_design on global routes buffers the nets into and over the tiles against
  # crosstalk, which no limit asks for: 13,000 buffers, 500 ps of setup and the spine overflowed.
  set_signoff_parts -noise_cures 0
}

# the routed repair of the ECO stage, on extracted parasitics, with its own routing and extraction
proc hook_routed_repair {} {
  repair_routed_timing -setup_margin $::eco_setup_margin -hold_margin $::eco_hold_margin \
    -extract_args "-ext_model_file $::platform_dir/rcx_patterns.rules"
}

# the endpoints that a port reaches, for the hand-off views (the tool names OpenROAD's all_fanout so)
proc hook_fanout_endpoints {port} {
  get_fanout -from $port -endpoints_only -flat
}
