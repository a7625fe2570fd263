source flow/top/common.tcl
# the finished layout is reported on the budgets alone, as sign-off reads them
unset scan_out_reserve
set ::clock_tree_built 1
load_stage 10_eco $timing_corners
set_propagated_clock [all_clocks]

filler_placement $fill_cells
global_connect
check_placement

# The database and DEF are written before extraction, which drops the router's patches.
save_stage 11_finish
write_def $result_dir/final.def
write_verilog -remove_cells [concat $tap_cell $fill_cells] $result_dir/final.v

# extracted timing, each corner from its own reading of the same parasitics
# Extraction refuses a layout whose wires still short, as the router's violations can leave it. Timing is then
# reported on global-route estimates, and the report says so.
set parasitics extracted
if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
  set parasitics "global-route estimates, since extraction refused the layout: $message"
  file delete $result_dir/final.spef
  estimate_parasitics -global_routing
} else {
  write_spef $result_dir/final.spef
  read_spef -corner ss $result_dir/final.spef
  read_spef -corner ff $result_dir/final.spef
  # the port budgets' reference register is picked again on the extracted clock arrivals, as in sign-off
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
}

report_stage 11_finish
set area 0.0
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master getName] in $fill_cells} {
    continue
  }
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  incr placed
}
# signal nets with more than one pin and no wire
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}

set channel [open $report_dir/11_finish.rpt a]
puts $channel [format "cells without fill and taps %d, cell area %.1f um2" $placed $area]
puts $channel "unrouted nets: $unrouted"
puts $channel "parasitics: $parasitics"
close $channel
