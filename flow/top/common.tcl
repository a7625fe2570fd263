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

# slow corner only: placement timing is judged at SS
proc read_timing_views {} {
  global platform_dir vt_flavours sram_master tile_lib
  set lib_dir $platform_dir/lib/NLDM
  foreach flavour $vt_flavours {
    set vt [expr {$flavour eq "SL" ? "SLVT" : "${flavour}VT"}]
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_*.lib*] 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  }
  read_liberty $lib_dir/$sram_master.lib
  read_liberty $tile_lib
}

proc load_stage {stage} {
  global result_dir sdc_file platform_dir dont_use_cells
  read_timing_views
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
