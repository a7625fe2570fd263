source flow/top/settings.tcl

# run-time overrides of the inputs, for a tile abstract or netlist taken from elsewhere
foreach {name variable} {netlist TOP_NETLIST sdc_file TOP_SDC tile_lef TILE_LEF tile_lib TILE_LIB
                         result_dir TOP_RESULTS report_dir TOP_REPORTS} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    set $name $::env($variable)
  }
}
file mkdir $result_dir $report_dir

proc read_physical_views {} {
  global platform_dir vt_flavours sram_master tile_lef
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/$sram_master.lef
  read_lef $tile_lef
}

# Placement is judged at SS alone. From the clock tree on, SS and FF are loaded together, each as a corner
# of its own, so that repair sees setup and hold at once.
proc read_timing_views {{corners SS}} {
  global platform_dir vt_flavours sram_master tile_lib
  set lib_dir $platform_dir/lib/NLDM
  set option {}
  if {[llength $corners] > 1} {
    define_corners {*}[lmap corner $corners {string tolower $corner}]
  }
  foreach corner $corners {
    if {[llength $corners] > 1} {
      set option [list -corner [string tolower $corner]]
    }
    foreach flavour $vt_flavours {
      set vt [expr {$flavour eq "SL" ? "SLVT" : "${flavour}VT"}]
      foreach group {AO INVBUF OA SIMPLE} {
        read_liberty {*}$option [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_*.lib*] 0]
      }
      read_liberty {*}$option $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    read_liberty {*}$option $lib_dir/$sram_master.lib
    read_liberty {*}$option [tile_view $corner]
  }
}

# the tile's views differ only in the corner named at the end
proc tile_view {corner} {
  global tile_lib
  regsub {_ss\.lib$} $tile_lib "_[string tolower $corner].lib" view
  return $view
}

proc free_hold_cells {} {
  global hold_delay_cells
  unset_dont_use [get_lib_cells $hold_delay_cells]
}

proc load_stage {stage {corners SS}} {
  global result_dir sdc_file platform_dir dont_use_cells
  read_timing_views $corners
  read_db $result_dir/$stage.odb
  read_sdc $sdc_file
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
  load_power_layer_rc
  run_hook settings
}

# Settings of one tool alone live in a hook file outside the flow, named by TOP_HOOKS, with one proc for
# each point (hook_settings).
proc run_hook {point} {
  if {![info exists ::env(TOP_HOOKS)] || $::env(TOP_HOOKS) eq ""} {
    return
  }
  if {[info commands hook_$point] eq ""} {
    uplevel #0 [list source $::env(TOP_HOOKS)]
  }
  if {[info commands hook_$point] ne ""} {
    uplevel #0 hook_$point
  }
}

# M4 and M6 keep a smaller reserve than the layers with pins, since most of their east-west wires run over
# SRAMs or through the rows beside them, where no pin needs access.
proc set_routing_adjustments {} {
  global routing_adjustments
  foreach {layer share} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $share
  }
}

# the platform leaves M8 and M9 without resistance, which the supply analysis refuses
proc load_power_layer_rc {} {
  global m8_resistance m9_resistance
  set_layer_rc -layer M8 -resistance $m8_resistance
  set_layer_rc -layer M9 -resistance $m9_resistance
}

proc save_stage {stage {with_def 0}} {
  global result_dir
  write_db $result_dir/$stage.odb
  if {$with_def} {
    write_def $result_dir/$stage.def
  }
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

# plain instance name, without the escapes that the flat netlist puts before brackets
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# register spread of each unit, west to east, to hold the placement to the floorplan's order
proc report_units {file} {
  set units {
    apb u_apb. reset u_reset. write_queue u_feed.u_write_queue. vertex_buffer u_feed.u_vertex_buffer.
    ray_distributor u_feed.u_ray_distributor. feeder u_feed.u_feeder. column_0 gen_column[0].
    column_1 gen_column[1]. merge u_merge. column_2 gen_column[2]. column_3 gen_column[3].
    survivor_list u_survivor_list. tex_north u_passthrough.u_north. tex_south u_passthrough.u_south.
  }
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || ![$inst isPlaced]} {
      continue
    }
    set name [plain_name $inst]
    foreach {unit prefix} $units {
      if {[string first $prefix $name] == 0} {
        lassign [$inst getLocation] x y
        dict lappend places $unit [list [um $x] [um $y]]
        break
      }
    }
  }
  set channel [open $file w]
  puts $channel [format "%-16s %6s %8s %8s %8s %8s %8s" unit flops x_10% x_50% x_90% y_10% y_90%]
  foreach {unit prefix} $units {
    if {![dict exists $places $unit]} {
      continue
    }
    set points [dict get $places $unit]
    set xs [lsort -real [lmap point $points {lindex $point 0}]]
    set ys [lsort -real [lmap point $points {lindex $point 1}]]
    set last [expr {[llength $xs] - 1}]
    puts $channel [format "%-16s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $unit [llength $xs] \
      [lindex $xs [expr {$last / 10}]] [lindex $xs [expr {$last / 2}]] [lindex $xs [expr {$last * 9 / 10}]] \
      [lindex $ys [expr {$last / 10}]] [lindex $ys [expr {$last * 9 / 10}]]]
  }
  close $channel
}

proc vt_mix {} {
  set flavours [dict create L 0 R 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
      dict incr flavours $flavour
    }
  }
  set cells [tcl::mathop::+ {*}[dict values $flavours]]
  format "cells %d: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $cells \
    {*}[lmap flavour {L R SL} {expr {100.0 * [dict get $flavours $flavour] / max(1, $cells)}}]
}

# Clock arrival at the tiles' and SRAMs' clock pins against the spine registers, at the slow corner. A tile's
# pin should lead the registers by the tile's own insertion delay.
proc report_clock_arrivals {file} {
  global sram_master tile_master tile_clock_pin sram_clock_pin
  set macros [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $tile_master} {
      dict set macros [$inst getName] $tile_clock_pin
    } elseif {$master eq $sram_master} {
      dict set macros [$inst getName] $sram_clock_pin
    }
  }
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set name [get_full_name $pin]
    if {[dict exists $macros [string range $name 0 [string last / $name]-1]]} {
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / max(1, [llength $arrivals])}]
  set channel [open $file w]
  puts $channel [format "clk registers %d: arrival min %.1f, mean %.1f, max %.1f ps" [llength $arrivals] \
    [lindex $arrivals 0] $mean [lindex $arrivals end]]
  puts $channel [format "%-40s %10s %14s" pin arrival "lead on mean"]
  foreach inst [lsort [dict keys $macros]] {
    set pin [get_pins $inst/[dict get $macros $inst]]
    set arrival [get_property $pin arrival_max_rise]
    puts $channel [format "%-40s %10.1f %14.1f" [get_full_name $pin] $arrival [expr {$mean - $arrival}]]
  }
  close $channel
}

# timing of a stage with its tree, in functional mode; per-corner paths follow the totals
proc report_stage {stage} {
  global report_dir
  set channel [open $report_dir/$stage.rpt w]
  puts $channel [vt_mix]
  puts $channel [format "setup: worst slack %.1f ps, total negative slack %.1f ps" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
  puts $channel [format "hold: worst slack %.1f ps, total negative slack %.1f ps" \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
  close $channel
  foreach scene {ss ff} {
    with_output_to_variable text {
      puts "corner $scene"
      report_checks -path_delay max -scenes $scene -group_path_count 1 -format summary
      report_checks -path_delay min -scenes $scene -group_path_count 1 -format summary
      report_clock_skew -scenes $scene
    }
    set channel [open $report_dir/$stage.rpt a]
    puts $channel $text
    close $channel
  }
  report_checks -path_delay max -scenes ss -group_path_count 5 -digits 1 > $report_dir/${stage}_paths.rpt
  report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 > $report_dir/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_checks.rpt
  report_clock_arrivals $report_dir/${stage}_clock.rpt
}

# the nets from an input pin back through its repeaters to their driver
proc repeater_nets_back {pin} {
  set nets {}
  while 1 {
    set net [get_nets -of_objects $pin]
    lappend nets $net
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq "" || ![repeater [get_cells -of_objects $driver]]} {
      return $nets
    }
    set pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
  }
}

# the nets from an output pin on through its repeaters to their load
proc repeater_nets_forward {pin} {
  set nets {}
  while 1 {
    set net [get_nets -of_objects $pin]
    lappend nets $net
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] != 1 || ![repeater [get_cells -of_objects $loads]]} {
      return $nets
    }
    set pin [get_pins -of_objects [get_cells -of_objects $loads] -filter "direction == output"]
  }
}

proc repeater {cell} {
  set library_cell [get_lib_cells -of_objects $cell]
  return [expr {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]}]
}

# scan ports of the tiles in the two eastern columns, with their repeaters
proc scan_port_nets {} {
  set nets {}
  foreach tile {u_tile_2 u_tile_3 u_tile_6 u_tile_7} {
    foreach pin [get_pins $tile/scan_in*] {
      lappend nets {*}[repeater_nets_back $pin]
    }
    foreach pin [get_pins $tile/scan_out*] {
      lappend nets {*}[repeater_nets_forward $pin]
    }
  }
  return $nets
}

# survivor outputs of the south-west tile, up to their column registers
proc west_survivor_nets {} {
  set nets {}
  foreach tile {u_tile_4} {
    foreach pin [get_pins $tile/srv_*] {
      if {[get_property $pin direction] eq "output"} {
        lappend nets {*}[repeater_nets_forward $pin]
      }
    }
  }
  return $nets
}

# a repeater whose input comes straight from a port or whose output goes straight to one
proc port_buffer {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]] > 0} {
      return 1
    }
  }
  return 0
}

# the repeaters that the given nets pass through
proc repeaters_of {nets} {
  set cells {}
  foreach net $nets {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $pin]
      if {[repeater $cell]} {
        lappend cells $cell
      }
    }
  }
  return [lsort -unique $cells]
}

# the router's report lists one violation a block
proc count_markers {file} {
  set markers 0
  if {[file exists $file]} {
    set channel [open $file]
    foreach line [split [read $channel] \n] {
      if {[string match violation* [string trim $line]]} {
        incr markers
      }
    }
    close $channel
  }
  return $markers
}
