source [file join [file dirname [info script]] common.tcl]

set routed 11_detail_route
if {[info exists ::env(TILE_ROUTED)] && $::env(TILE_ROUTED) ne ""} { set routed $::env(TILE_ROUTED) }

set ::clock_tree_built 1
load_stage $routed {SS FF}
set_propagated_clock [all_clocks]

filler_placement $fill_cells
global_connect
check_placement

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage 12_finish
write_def [file join $build_dir final.def]
set fillers [concat $tap_cell $fill_cells]
write_verilog -remove_cells $fillers [file join $build_dir final.v]

# extracted timing, each corner from its own reading of the same parasitics
set spef [file join $build_dir final.spef]
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
write_spef $spef
read_spef -corner ss $spef
read_spef -corner ff $spef

source [file join $flow_dir path_groups.tcl]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set logic_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $fillers} continue
  set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
}
# signal nets with more than one pin and no wire
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}

report_to final.rpt {
  puts "unrouted nets: $unrouted"
  puts [format "cell area %.1f um2 without fill, core %.1f um2, utilization %.1f%%" $logic_area [core_area] \
    [expr {100.0 * $logic_area / [core_area]}]]
  puts [vt_mix]
  puts "clock gates: [clock_gates]"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  foreach scene {ss ff} {
    puts "corner $scene"
    report_clock_skew -scenes $scene
    report_clock_latency -scenes $scene
    report_checks -path_delay max -scenes $scene -group_path_count 1 -format summary
    report_checks -path_delay min -scenes $scene -group_path_count 1 -format summary
  }
  report_checks -path_delay max -scenes ss -digits 1
  report_checks -path_delay min -scenes ff -digits 1
}
report_to final_checks.rpt {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
