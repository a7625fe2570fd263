source [file join [file dirname [info script]] common.tcl]

load_stage 5_scan_stitch

global_placement -timing_driven -routability_driven -incremental -density $place_density

# every port gets a buffer of its own
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement
improve_placement
optimize_mirroring

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# fast chain ends
# The scan outputs meet the tile's own budget easily, so repair leaves them alone,
# but their arc is the start of the top's longest port paths. The last flop of each
# chain and its port buffer are made fast by hand.
proc net_driver {net} {
  if {$net eq "NULL"} { return NULL }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { return [$pin getInst] }
  }
  return NULL
}
set db [ord::get_db]
set resized 0
foreach port [[ord::get_db_block] getBTerms] {
  if {![string match scan_out* [$port getName]]} continue
  set buffer [net_driver [$port getNet]]
  if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "[$port getName] has no port buffer"
  }
  set flop [net_driver [[$buffer findITerm A] getNet]]
  while {$flop ne "NULL" && [regexp {^(BUF|INV)} [[$flop getMaster] getName]]} {
    set flop [net_driver [[$flop findITerm A] getNet]]
  }
  if {$flop eq "NULL" || ![string match SDFH* [[$flop getMaster] getName]]} {
    error "[$port getName] does not come from a scan flop ([expr {$flop eq "NULL" ? "no driver" : [[$flop getMaster] getName]}])"
  }
  $flop swapMaster [$db findMaster $scan_tail_flop]
  $buffer swapMaster [$db findMaster $scan_port_buffer]
  # later repairs would size the buffer down again, since the tile's own budget is met
  $buffer setDoNotTouch 1
  incr resized
}
puts "chain ends resized: $resized"

detailed_placement
check_placement

estimate_parasitics -placement
source [file join $flow_dir path_groups.tcl]
report_to place_timing.rpt {
  puts [format "cell area %.1f um2, core %.1f um2, utilization %.1f%%" [cell_area] [core_area] \
    [expr {100.0 * [cell_area] / [core_area]}]]
  report_worst_slack -max
  report_tns -max
  report_checks -path_delay max -group_path_count 1 -format summary
}
report_to place_paths.rpt {
  report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1
}
report_to place_checks.rpt {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# scan_en reaches the scan enables and clock gates through buffers of its own
proc enable_tree {net depth} {
  set result [dict create sinks 0 buffers 0 others 0 depth $depth fanout 0]
  set fanout 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    incr fanout
    set inst [$pin getInst]
    if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      set branch [enable_tree [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
      foreach key {sinks buffers others} { dict incr result $key [dict get $branch $key] }
      dict incr result buffers
      dict set result depth [expr {max([dict get $result depth], [dict get $branch depth])}]
      dict set result fanout [expr {max([dict get $result fanout], [dict get $branch fanout])}]
    } elseif {[[$pin getMTerm] getName] eq "SE"} {
      dict incr result sinks
    } else {
      dict incr result others
    }
  }
  dict set result fanout [expr {max([dict get $result fanout], $fanout)}]
  return $result
}
set enable [enable_tree [[[ord::get_db_block] findBTerm scan_en] getNet] 0]
report_to scan_enable.rpt {
  puts [format "scan_en: %d scan enable pins, %d buffers, %d levels, largest fanout %d, %d other loads" \
    [dict get $enable sinks] [dict get $enable buffers] [dict get $enable depth] \
    [dict get $enable fanout] [dict get $enable others]]
}
if {[dict get $enable others]} { error "scan_en drives logic other than scan enables" }

save_stage 6_place
write_def [file join $build_dir place.def]
write_verilog -remove_cells [list $tap_cell] [file join $build_dir 6_place.v]

report_to place_congestion.rpt {
  global_route -verbose -allow_congestion
}
