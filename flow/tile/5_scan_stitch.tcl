source [file join [file dirname [info script]] common.tcl]

load_stage 4_global_place

set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::unit}]
}

# scan flops by place
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[centre $inst]]
  }
}
set total [llength $flops]
if {$total < 3 * $scan_chains} { error "only $total scan flops" }

# chain ends
# Each chain starts at the free flop nearest its scan_in pin and ends near its
# scan_out pin, so that neither port path crosses the tile. The last flop also
# counts the span of its own loads, since a flop that drives a long net has a slow
# clock-to-output arc. No chain ends on the first stage of a synchronizer.
proc load_span {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} { return 0.0 }
  lassign [centre $inst] west south
  set east $west
  set north $south
  foreach pin [$net getITerms] {
    lassign [centre [$pin getInst]] x y
    set west [expr {min($west, $x)}]
    set east [expr {max($east, $x)}]
    set south [expr {min($south, $y)}]
    set north [expr {max($north, $y)}]
  }
  expr {$east - $west + $north - $south}
}

proc pin_centre {name} {
  set port [$::block findBTerm $name]
  if {$port eq "NULL"} { error "no port $name" }
  set box [$port getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::unit}]
}

proc take_nearest {name {avoid ""} {load_weight 0.0}} {
  lassign [pin_centre $name] x y
  set best -1
  set best_distance 0
  set index 0
  foreach member $::flops {
    set distance [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
    if {$load_weight > 0 && $distance < $::scan_tail_reach} {
      set distance [expr {$distance + $load_weight * [load_span [lindex $member 0]]}]
    }
    if {($best < 0 || $distance < $best_distance)
        && ($avoid eq "" || ![string match $avoid [[lindex $member 0] getName]])} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set member [lindex $::flops $best]
  set ::flops [lreplace $::flops $best $best]
  return $member
}

set heads {}
set tails {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend tails [take_nearest "scan_out\[$chain\]" $sync_first_stage $scan_tail_load_weight]
  lappend heads [take_nearest "scan_in\[$chain\]"]
}
set flops [lsort -real -index 1 $flops]
set inner [llength $flops]

# A chain runs south through the west half of its strip and back north
# through the east half, in bands that alternate direction, so that it both
# starts and ends near the pin field.
proc snake {members south band} {
  set rows {}
  foreach member $members {
    dict lappend rows [expr {int(floor([lindex $member 2] / $band))}] $member
  }
  set keys [lsort -integer [dict keys $rows]]
  if {$south} { set keys [lreverse $keys] }
  set ordered {}
  set east 1
  foreach key $keys {
    set row [lsort -real -index 1 [dict get $rows $key]]
    if {!$east} { set row [lreverse $row] }
    lappend ordered {*}$row
    set east [expr {!$east}]
  }
  return $ordered
}

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $inner / $scan_chains}]
  set last [expr {($chain + 1) * $inner / $scan_chains - 1}]
  set strip [lrange $flops $first $last]
  set half [expr {[llength $strip] / 2}]
  set west [lrange $strip 0 [expr {$half - 1}]]
  set east [lrange $strip $half end]
  set order [concat [list [lindex $heads $chain]] [snake $west 1 $scan_band] [snake $east 0 $scan_band] \
    [list [lindex $tails $chain]]]
  lappend chains [lmap member $order { lindex $member 0 }]
}

proc port_net {name} {
  set port [$::block findBTerm $name]
  if {$port eq "NULL"} { error "no port $name" }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $port connect $net
  }
  return $net
}

proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

# The RTL ties scan_out low, which synthesis leaves as a tie cell behind a buffer.
# Once the port is taken, those cells drive nothing, and a net left under the
# port's name would read as a second driver of the port, so they go too.
proc remove_dead {net} {
  if {[llength [$net getBTerms]]} { return }
  set drivers {}
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} { return }
    lappend drivers [$pin getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} continue
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs { remove_dead $input }
  }
}

proc free_port {name} {
  set port [$::block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} { return }
  $port disconnect
  remove_dead $net
}

# stitch QN to SI
set index 0
foreach chain $chains {
  set previous [port_net "scan_in\[$index\]"]
  foreach flop $chain {
    set pin [$flop findITerm SI]
    $pin disconnect
    $pin connect $previous
    set previous [output_net $flop]
  }
  set out "scan_out\[$index\]"
  free_port $out
  [$block findBTerm $out] connect $previous
  incr index
}

proc chain_wire {chain} {
  set length 0.0
  set previous {}
  foreach flop $chain {
    set here [centre $flop]
    if {[llength $previous]} {
      set length [expr {$length + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    }
    set previous $here
  }
  return $length
}

set lengths [lmap chain $chains { llength $chain }]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest > 1.1 * $shortest} { error "scan chains of $shortest to $longest flops" }
report_to scan_chains.rpt {
  puts [format "%d scan flops in %d chains, %d to %d long (spread %.1f%%)" $total $scan_chains \
    $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}]]
  set index 0
  foreach chain $chains {
    puts [format "  chain %d: %4d flops, %6.0f um between flops, %s ... %s" $index [llength $chain] \
      [chain_wire $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
  }
  puts "chain ends, distance from the port in um"
  set index 0
  foreach chain $chains {
    set ends {}
    foreach {port flop} [list "scan_in\[$index\]" [lindex $chain 0] "scan_out\[$index\]" [lindex $chain end]] {
      lassign [pin_centre $port] x y
      lassign [centre $flop] flop_x flop_y
      lappend ends [format "%s %.1f" $port [expr {abs($flop_x - $x) + abs($flop_y - $y)}]]
    }
    puts [format "  chain %d: %s, last flop's loads span %.1f" $index [join $ends {, }] [load_span [lindex $chain end]]]
    incr index
  }
}

set listing [open [file join $build_dir scan_chains.txt] w]
set index 0
foreach chain $chains {
  set position 0
  foreach flop $chain {
    puts $listing "$index $position [$flop getName]"
    incr position
  }
  incr index
}
close $listing

save_stage 5_scan_stitch
