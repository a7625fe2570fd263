foreach name {TILE_POWER_LIBS TILE_POWER_LEFS TILE_POWER_DEF TILE_POWER_SPEF TILE_POWER_SAIF TILE_POWER_SCOPE
              TILE_POWER_MIN_ANNOTATED TILE_POWER_RESULT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
foreach file [concat $::env(TILE_POWER_LIBS) $::env(TILE_POWER_LEFS) $::env(TILE_POWER_DEF) $::env(TILE_POWER_SPEF) \
                $::env(TILE_POWER_SAIF)] {
  if {![file readable $file]} { error "missing input: $file" }
}

# routed tile at TT
suppress_message STA 1212
foreach lib $::env(TILE_POWER_LIBS) { read_liberty $lib }
foreach lef $::env(TILE_POWER_LEFS) { read_lef $lef }
read_def $::env(TILE_POWER_DEF)

sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(TILE_POWER_SPEF)] 1]
read_spef $::env(TILE_POWER_SPEF)
sta::set_path_divider /

# Port driver and load of the tile's sign-off, and no clock. A defined clock would give its ideal slew
# to the clock tree, and the tree's pins would take the clock's activity in place of the simulated one.
set_cmd_units -time ns -capacitance pF -resistance kOhm
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y -input_transition_rise 0 -input_transition_fall 0 [all_inputs]
set_load -pin_load 0.010 [all_outputs]

read_saif -scope $::env(TILE_POWER_SCOPE) $::env(TILE_POWER_SAIF)

# annotation, counted over the connected pins of every cell with a Liberty view
set pins 0
set annotated 0
set left [open [file rootname $::env(TILE_POWER_RESULT)].unannotated w]
foreach inst [sta::network_leaf_instances] {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    # fill, tap and decap cells have no view and no signal pin
    if {[$inst liberty_cell] eq "NULL"} { error "no Liberty view of [get_property $inst ref_name]" }
    incr pins
    if {[lindex [get_property $pin activity] 2] eq "saif"} {
      incr annotated
    } else {
      puts $left [get_full_name $pin]
    }
  }
}
close $left

set total {0 0 0 0}
foreach inst [sta::network_leaf_instances] {
  set total [lmap sum $total part [sta::instance_power $inst [sta::cmd_scene]] { expr {$sum + $part} }]
}

set result [open $::env(TILE_POWER_RESULT) w]
puts $result "pins $pins"
puts $result "annotated $annotated"
foreach key {internal_w switching_w leakage_w total_w} value $total { puts $result "$key $value" }
close $result

set share [expr {$pins > 0 ? double($annotated) / $pins : 0.0}]
puts [format "%s: %d of %d pins annotated (%.2f%%), %.3f mW" $::env(TILE_POWER_SCOPE) $annotated $pins \
        [expr {100 * $share}] [expr {1e3 * [lindex $total 3]}]]
if {$share < $::env(TILE_POWER_MIN_ANNOTATED)} {
  error [format "%.2f%% of the pins annotated, at least %.0f%% needed" [expr {100 * $share}] \
           [expr {100 * $::env(TILE_POWER_MIN_ANNOTATED)}]]
}
