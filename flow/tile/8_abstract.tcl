source [file join [file dirname [info script]] common.tcl]

set abstract_dir [file join $build_dir abstract]
file mkdir $abstract_dir

# One corner a session, since with several loaded the fast view takes the slow
# clock-to-output. The views constraints leave out the input driver, which would
# otherwise be counted into every arc.
set corner SS
if {[info exists ::env(TILE_CORNER)] && $::env(TILE_CORNER) ne ""} {
  set corner [string toupper $::env(TILE_CORNER)]
}
set view [string tolower $corner]

read_libraries [list $corner]
read_db [file join $build_dir 12_finish.odb]
read_spef [file join $build_dir final.spef]
set ::clock_tree_built 1
read_constraints $::env(TILE_VIEWS_SDC)
apply_settings
set_propagated_clock [all_clocks]

write_timing_model -library_name vcu_tile_$view -cell_name vcu_tile [file join $abstract_dir vcu_tile_$view.lib]
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [file join $abstract_dir vcu_tile.lef]
}

report_to abstract_$view.rpt {
  report_clock_latency
  report_worst_slack -max
  report_worst_slack -min
  report_checks -path_delay max -to [get_ports scan_out*] -group_path_count 1 -digits 1
}
