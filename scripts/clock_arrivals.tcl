# sourced by flat_timing.tcl once the design, parasitics and constraints are in

# arrival at a rising-edge register's clock pin, midway between early and late, as sign-off measures it
proc pin_arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

proc tile_of {name} {
  global tiles
  set head [lindex [split $name /] 0]
  expr {$head in $tiles && [string first / $name] > 0 ? $head : ""}
}

# registers by clock
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set arrivals [dict create]
foreach clock $clocks {
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    dict set arrivals $clock [get_full_name [get_cells -of_objects $pin]] [pin_arrival $pin]
  }
}

# groups of registers, each named by a label, a clock and the register names
set groups {}
foreach clock $clocks {
  set registers [dict keys [dict get $arrivals $clock]]
  lappend groups [list "all registers" $clock $registers]
  lappend groups [list "top registers" $clock [lmap name $registers {
    expr {[tile_of $name] eq "" ? $name : [continue]}
  }]]
  foreach tile $tiles {
    lappend groups [list "$tile registers" $clock [lmap name $registers {
      expr {[tile_of $name] eq $tile ? $name : [continue]}
    }]]
  }
}

# port registers, by port and by whether they sit in the top or in a tile
proc split_registers {label names} {
  global clocks arrivals
  set found {}
  foreach clock $clocks {
    set top {}
    set inside {}
    foreach name $names {
      if {![dict exists $arrivals $clock $name]} {
        continue
      }
      if {[tile_of $name] eq ""} {
        lappend top $name
      } else {
        lappend inside $name
      }
    }
    if {[llength $top]} {
      lappend found [list "$label, top" $clock $top]
    }
    if {[llength $inside]} {
      lappend found [list "$label, in tiles" $clock $inside]
    }
  }
  return $found
}

set buses [dict create]
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {$name ne "scan_en"} {
    dict lappend buses [list in [regsub {\[[0-9]+\]$} $name {}]] $port
  }
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  dict lappend buses [list out [regsub {\[[0-9]+\]$} $name {}]] $port
}
dict for {key ports} $buses {
  lassign $key way bus
  if {$way eq "in"} {
    set cells [get_fanout -from $ports -flat -only_cells -endpoints_only]
  } else {
    set cells [get_fanin -to $ports -flat -only_cells -startpoints_only]
  }
  lappend groups {*}[split_registers "port $way $bus" [lmap cell $cells {get_full_name $cell}]]
}

# tile boundary registers, reached from each tile's pins through the flat netlist
foreach tile $tiles {
  set inputs [lmap pin $tile_inputs {expr {[tile_of [get_full_name $pin]] eq $tile ? $pin : [continue]}}]
  set outputs [lmap pin $tile_outputs {expr {[tile_of [get_full_name $pin]] eq $tile ? $pin : [continue]}}]
  foreach {way names} [list \
    in [lmap cell [get_fanout -from $inputs -flat -only_cells -endpoints_only] {get_full_name $cell}] \
    out [lmap cell [get_fanin -to $outputs -flat -only_cells -startpoints_only] {get_full_name $cell}]] {
    foreach clock $clocks {
      set inside [lmap name $names {
        expr {[tile_of $name] eq $tile && [dict exists $arrivals $clock $name] ? $name : [continue]}
      }]
      if {[llength $inside]} {
        lappend groups [list "$tile $way" $clock $inside]
      }
    }
  }
}

# table
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / max(1, [llength $values])}
}

set references [dict create]
foreach clock $clocks {
  set top [lmap {name time} [dict get $arrivals $clock] {expr {[tile_of $name] eq "" ? $time : [continue]}}]
  dict set references $clock [list [mean [dict values [dict get $arrivals $clock]]] [mean $top]]
}

set channel [open $out_dir/clock_arrivals.rpt w]
puts $channel "corner $corner: arrival at rising-edge register clock pins midway between early and late, in ps"
puts $channel "offset: largest distance from the mean of all the clock's registers (flat), or of the top's own (top)"
puts $channel ""
puts $channel [format "%-34s %-8s %9s %8s %8s %8s %8s %8s %8s" group clock registers min mean max skew \
  "off flat" "off top"]
set worst_port_offset {}
foreach group $groups {
  lassign $group label clock names
  if {![llength $names]} {
    continue
  }
  set values [lmap name $names {dict get $arrivals $clock $name}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set average [mean $values]
  set offsets [lmap reference [dict get $references $clock] {expr {max($high - $reference, $reference - $low)}}]
  lassign $offsets flat_offset top_offset
  puts $channel [format "%-34s %-8s %9d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $label $clock [llength $values] \
    $low $average $high [expr {$high - $low}] $flat_offset $top_offset]
  set key [string map {" " _ , ""} [string tolower "$label $clock"]]
  figure vcu_flat_skew_$key skew [format %.1f [expr {$high - $low}]] ps \
    [format "registers %d min %.1f mean %.1f max %.1f offset %.1f flat %.1f top" [llength $values] \
      $low $average $high $flat_offset $top_offset]
  if {[string match "port *, top" $label] && $clock eq "clk"
      && ($worst_port_offset eq "" || $flat_offset > [lindex $worst_port_offset 0])} {
    set worst_port_offset [list $flat_offset $top_offset $label]
  }
}

# the flow's own clock report gives the late arrival of the top's registers
set late [lmap pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  expr {[tile_of [get_full_name $pin]] eq "" ? [get_property $pin arrival_max_rise] : [continue]}
}]
puts $channel ""
puts $channel [format "top clk registers, late arrival: min %.1f, mean %.1f, max %.1f" \
  [tcl::mathfunc::min {*}$late] [mean $late] [tcl::mathfunc::max {*}$late]]
close $channel

if {$worst_port_offset ne ""} {
  lassign $worst_port_offset flat_offset top_offset label
  figure vcu_flat_port_offset_clk offset [format %.1f $flat_offset] ps \
    [format "at the %s registers, %.1f from the top's own mean" [lindex [split $label ,] 0] $top_offset]
}
