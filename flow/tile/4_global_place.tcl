source [file join [file dirname [info script]] common.tcl]

load_stage 3_scan_swap

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_to global_place.rpt {
  report_design_area
  report_worst_slack -max
  report_tns
}

save_stage 4_global_place
