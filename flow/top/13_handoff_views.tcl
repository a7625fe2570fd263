source flow/top/common.tcl
source scripts/handoff_spef.tcl

set corner [string toupper $::env(HANDOFF_CORNER)]
set mode $::env(SIGNOFF_MODE)
if {$corner ni {SS TT FF} || $mode ni {func shift}} {
  error "no hand-off view for mode $mode at corner $corner"
}
set view vcu_${mode}_[string tolower $corner]

read_timing_views [list $corner]
read_db $result_dir/11_finish.odb
read_signoff_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
unset scan_out_reserve

# The views are written without the input driver, which the model would count into every arc, so the
# command is set aside while the mode's constraints are read.
rename set_driving_cell driving_cell_aside
proc set_driving_cell {args} {}
read_sdc constraints/vcu_$mode.sdc
rename set_driving_cell {}
rename driving_cell_aside set_driving_cell
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

write_timing_model -library_name $view -cell_name vcu [file join $::env(HANDOFF_DIR) $view.lib]
if {[info exists ::env(HANDOFF_LEF)] && $::env(HANDOFF_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
