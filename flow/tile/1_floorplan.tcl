source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_libraries
read_verilog $::env(TILE_SYNTH_NETLIST)
link_design vcu_tile
read_constraints
apply_settings
set netlist_area [cell_area]

# outline and rows
set core_box [list $core_margin_left $core_margin_bottom \
  [expr {$die_width - $core_margin_right}] [expr {$die_height - $core_margin_top}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site $site
source [file join $platform openRoad make_tracks.tcl]
set_layers

# taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# pin field on the north edge, on tracks clear of the M5 straps below it
proc strap_clear {x} {
  set period $::m5_pitch
  set clearance [expr {$::m5_spacing + [lindex $::pin_size 0] / 2.0}]
  set first [expr {$::core_margin_left + $::m5_offset - $clearance}]
  set span [expr {2 * $::m5_width + $::m5_spacing + 2 * $clearance}]
  set phase [expr {fmod($x - $first, $period)}]
  if {$phase < 0} { set phase [expr {$phase + $period}] }
  expr {$phase > $span}
}

proc pin_slots {first_track count} {
  set slots {}
  set track $first_track
  while {[llength $slots] < $count} {
    set x [expr {$::pin_track_offset + $track * $::pin_track_pitch}]
    if {[strap_clear $x]} {
      lappend slots $x
      incr track $::pin_tracks_apart
    } else {
      incr track
    }
  }
  return $slots
}

set buses [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> bus index]} { error "unexpected port name $name" }
  if {$index eq ""} { set index 0 }
  dict lappend buses $bus [list $index $name]
}
foreach bus [dict keys $buses] {
  if {$bus ni $pin_order && $bus ni $pin_corner_order} { error "port $bus has no place in pin_order" }
}

set ordered {}
set corner_pins {}
foreach bus $pin_corner_order {
  if {![dict exists $buses $bus]} { error "pin_corner_order names $bus, which the netlist lacks" }
  foreach bit [lsort -integer -index 0 [dict get $buses $bus]] { lappend corner_pins [lindex $bit 1] }
}
foreach bus $pin_order {
  if {![dict exists $buses $bus]} { error "pin_order names $bus, which the netlist lacks" }
  foreach bit [lsort -integer -index 0 [dict get $buses $bus]] { lappend ordered [lindex $bit 1] }
}

# the clock pin goes to the middle of the edge
set clock_index [lsearch -exact $ordered clk]
set centre_track [expr {round(($die_width / 2.0 - $pin_track_offset) / $pin_track_pitch)}]
set best {}
for {set shift -120} {$shift <= 20} {incr shift} {
  set slots [pin_slots [expr {$centre_track - $clock_index * $pin_tracks_apart + $shift}] [llength $ordered]]
  set error [expr {abs([lindex $slots $clock_index] - $die_width / 2.0)}]
  if {$best eq "" || $error < [lindex $best 0]} { set best [list $error $slots] }
}
set slots [lindex $best 1]

# The scan ports leave the field for the west corner of the edge, because the top's
# scan ports are on its west edge and the eastern tiles' chains cross the whole die.
set corner_slots [pin_slots [expr {int(ceil(($pin_corner_x - $pin_track_offset) / $pin_track_pitch))}] \
  [llength $corner_pins]]
if {[lindex $corner_slots 0] < 2.0 || [lindex $slots end] > $die_width - 2.0
    || [lindex $corner_slots end] + 2.0 > [lindex $slots 0]} {
  error "pin field does not fit the north edge"
}

set pin_y [expr {$die_height - [lindex $pin_size 1] / 2.0}]
foreach name [concat $corner_pins $ordered] x [concat $corner_slots $slots] {
  place_pin -pin_name $name -layer $pin_layer -location [list $x $pin_y] -pin_size $pin_size
}

report_to pins.rpt {
  puts [format "pin field on %s, north edge: x %.3f to %.3f um (%d pins)" $pin_layer \
    [lindex $slots 0] [lindex $slots end] [llength $slots]]
  set index 0
  foreach bus $pin_corner_order {
    set width [llength [dict get $buses $bus]]
    puts [format "  %-12s %4d  x %8.3f to %8.3f, west corner" $bus $width [lindex $corner_slots $index] \
      [lindex $corner_slots [expr {$index + $width - 1}]]]
    incr index $width
  }
  set index 0
  foreach bus $pin_order {
    set width [llength [dict get $buses $bus]]
    set first [lindex $slots $index]
    set last [lindex $slots [expr {$index + $width - 1}]]
    puts [format "  %-12s %4d  x %8.3f to %8.3f" $bus $width $first $last]
    incr index $width
  }
}

report_to floorplan.rpt {
  puts [format "die %.3f x %.3f um, core %s, %.1f um2" $die_width $die_height $core_box [core_area]]
  puts [format "netlist %.1f um2, with taps and end caps %.1f um2" $netlist_area [cell_area]]
}

save_stage 1_floorplan
