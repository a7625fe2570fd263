foreach {name variable} {task HANDOFF_CHECK_TASK level HANDOFF_CHECK_LEVEL handoff HANDOFF_CHECK_FOLDER
                         platform HANDOFF_CHECK_PLATFORM wrapper HANDOFF_CHECK_WRAPPER result HANDOFF_CHECK_RESULT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "$variable is not set"
  }
  set $name $::env($variable)
}
if {$task ni {place timing}} {
  error "HANDOFF_CHECK_TASK must be place or timing, not $task"
}
set channel [open $result.new w]

# The result is renamed into place only at the end, so a session that stops early leaves no result to judge.
proc finish {} {
  global channel result
  puts $channel done
  close $channel
  file rename -force $result.new $result
}

if {$task eq "place"} {
  # platform views and macros as the check names them, each with the masters it holds, then the hand-off
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach file $::env(HANDOFF_CHECK_LEFS) {
    set known [lmap lib [[ord::get_db] getLibs] {$lib getName}]
    read_lef $file
    foreach lib [[ord::get_db] getLibs] {
      if {[$lib getName] ni $known} {
        foreach master [$lib getMasters] {
          puts $channel "lef $file [$master getName] [$master getType]"
        }
      }
    }
  }
  read_lef $handoff/$level/$level.lef
  read_verilog $wrapper
  link_design ${level}_wrapper

  set block [ord::get_db_block]
  set inst [$block findInst u_$level]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  puts $channel "master [$master getName] [$master getType] $width $height"

  # empty outline with 100 sites and 20 rows of margin round the block
  set margin 5.4
  set units [$block getDbUnitsPerMicron]
  set die_width [expr {$width / double($units) + 2 * $margin}]
  set die_height [expr {$height / double($units) + 2 * $margin}]
  initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] \
    -site asap7sc7p5t
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  puts $channel "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
  puts $channel "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
  puts $channel "grid [join [$row getOrigin]] [$site getWidth] [$site getHeight] [llength [$block getRows]]"

  foreach orientation {R0 MX MY R180} {
    place_inst -name u_$level -location [list $margin $margin] -orientation $orientation -status PLACED
    set box [$inst getBBox]
    puts $channel "orientation $orientation [$inst getOrient] [$inst getPlacementStatus]\
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set shapes {}
      foreach shape [$iterm getGeometries] {
        lassign $shape layer rect
        lappend shapes "[$layer getName]:[$rect xMin],[$rect yMin],[$rect xMax],[$rect yMax]"
      }
      puts $channel "pin $orientation [$mterm getName] [$mterm getSigType] [$mterm getIoType] [join $shapes]"
    }
  }
} else {
  # timing of the block as the wrapper's one cell
  foreach variable {HANDOFF_CHECK_MODE HANDOFF_CHECK_CORNER} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
      error "$variable is not set"
    }
  }
  set mode $::env(HANDOFF_CHECK_MODE)
  set corner $::env(HANDOFF_CHECK_CORNER)

  # The platform's Liberty files carry timing groups on output pins, which the reader skips.
  suppress_message STA 1212

  # platform views and macros as the check names them, then the hand-off
  foreach file $::env(HANDOFF_CHECK_LIBERTY) {
    read_liberty $file
  }
  read_liberty $handoff/$level/${level}_${mode}_$corner.lib

  # cells of every library read
  foreach library [get_libs *] {
    set file [get_property $library filename]
    foreach cell [get_lib_cells [get_name $library]/*] {
      puts $channel "cell $file [get_name $cell]"
    }
  }

  read_verilog $wrapper
  link_design ${level}_wrapper
  read_sdc $handoff/$level/${level}_${mode}_$corner.sdc

  foreach clock [all_clocks] {
    puts $channel "clock [get_name $clock] [get_property $clock period] [get_full_name [get_property $clock sources]]\
      [get_property $clock is_propagated]"
  }

  # The budgets count the view's insertion delay, which the timer takes off the block's clock pin again where
  # the clock is ideal, so the clocks are propagated from the wrapper's ports whatever the constraints say.
  set_propagated_clock [all_clocks]

  # worst slack of every port, INF where no check is timed
  foreach port [get_ports *] {
    puts $channel "port [get_full_name $port] [get_property $port direction]\
      [get_property $port slack_max] [get_property $port slack_min]"
  }

  with_output_to_variable text { check_setup -verbose }
  foreach line [split $text \n] {
    if {[string trim $line] ne ""} {
      puts $channel "setup [string trim $line]"
    }
  }
}
finish
