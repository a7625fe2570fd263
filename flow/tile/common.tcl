set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]

set platform [file join $::env(FLOW_HOME) platforms asap7]
set build_dir $::env(TILE_BUILD)
set report_dir [file join $build_dir reports]
file mkdir $report_dir

set tech_lef [file join $platform lef asap7_tech_1x_201209.lef]
set cell_lefs [lmap vt {L R SL} { file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef }]

set_thread_count $::env(TILE_THREADS)

proc corner_libraries {corner} {
  set found {}
  foreach vt {LVT RVT SLVT} {
    foreach {group release} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz} {
      lappend found [file join $::platform lib NLDM asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release]
    }
  }
  return $found
}

proc read_libraries {{corners {SS}}} {
  if {[llength $corners] == 1} {
    foreach lib [corner_libraries [lindex $corners 0]] { read_liberty $lib }
    return
  }
  define_corners {*}[lmap corner $corners { string tolower $corner }]
  foreach corner $corners {
    foreach lib [corner_libraries $corner] { read_liberty -corner [string tolower $corner] $lib }
  }
}

proc read_constraints {{sdc ""}} {
  if {$sdc eq ""} { set sdc $::env(TILE_SDC) }
  read_sdc $sdc
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -late -cell_delay 1.05
  set_timing_derate -early -net_delay 0.95
  set_timing_derate -late -net_delay 1.05
}

proc apply_settings {} {
  source [file join $::platform setRC.tcl]
  set_dont_use $::dont_use_cells
  run_hook settings
}

proc set_layers {} {
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_global_routing_layer_adjustment $::signal_layers $::layer_adjustment
}

proc load_stage {name {corners {SS}}} {
  read_libraries $corners
  read_db [file join $::build_dir $name.odb]
  read_constraints
  apply_settings
  set_layers
}

proc save_stage {name} {
  write_db [file join $::build_dir $name.odb]
}

# Settings of one tool alone live in a hook file outside the flow, named by
# TILE_HOOKS, with one proc for each point (hook_settings).
proc run_hook {point} {
  if {![info exists ::env(TILE_HOOKS)] || $::env(TILE_HOOKS) eq ""} { return }
  if {[info commands hook_$point] eq ""} { uplevel #0 [list source $::env(TILE_HOOKS)] }
  if {[info commands hook_$point] ne ""} { uplevel #0 hook_$point }
}

proc report_to {file script} {
  uplevel 1 [list with_output_to_variable ::report_text $script]
  set channel [open [file join $::report_dir $file] w]
  puts -nonewline $channel $::report_text
  close $channel
  puts -nonewline $::report_text
}

proc cell_area {} {
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
  }
  return $area
}

proc core_area {} {
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [[ord::get_db_block] getCoreArea]
  expr {double([$core dx]) * [$core dy] / $unit / $unit}
}

proc vt_mix {} {
  set flavours [dict create L 0 R 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} { dict incr flavours $flavour }
  }
  set cells [tcl::mathop::+ {*}[dict values $flavours]]
  format "cells %d: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $cells \
    {*}[lmap flavour {L R SL} { expr {100.0 * [dict get $flavours $flavour] / $cells} }]
}

proc clock_gates {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { incr count }
  }
  return $count
}
