source [file join [file dirname [info script]] common.tcl]

set abstract_dir [file join $build_dir abstract]
file mkdir $abstract_dir

# The timing view is written at the slow corner alone, from the views
# constraints, which leave out the input driver so that it is not counted into
# every arc.
read_libraries
read_db [file join $build_dir 7_trial_cts.odb]
set ::clock_tree_built 1
read_constraints $::env(TILE_VIEWS_SDC)
apply_settings
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

write_timing_model -library_name vcu_tile_ss -cell_name vcu_tile [file join $abstract_dir vcu_tile_ss.lib]
write_abstract_lef -bloat_occupied_layers [file join $abstract_dir vcu_tile.lef]

report_to abstract.rpt {
  report_clock_latency
  report_worst_slack -max
}
