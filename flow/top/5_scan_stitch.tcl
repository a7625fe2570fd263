source flow/top/common.tcl
load_stage 4_global_place

set db [ord::get_db]
set block [ord::get_db_block]

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

# clock tree of a flop: the port that its clock comes from, through buffers, inverters and clock gates
set roots [dict create]
proc clock_root {net} {
  global roots
  set start $net
  while {![dict exists $roots $net]} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      dict set roots $net [[lindex $ports 0] getName]
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      dict set roots $net none
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      dict set roots $net none
      break
    }
  }
  set root [dict get $roots $net]
  dict set roots $start $root
  return $root
}

# scan flops by place and clock tree
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq "none"} {
    error "no clock port behind [plain_name $inst]"
  }
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $root]
}
set total [llength $flops]
set flops [lsort -integer -index 2 $flops]

# Each chain takes one band of the spine, south to north, with an equal share of the flops. The scan ports
# are on the west edge, so a chain runs east through the upper half of its band and back west through the
# lower half. Flops of a smaller clock tree come first, west to east, so that a chain changes tree at
# most once.
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $total / $scan_chains}] [expr {($chain + 1) * $total / $scan_chains - 1}]]
  set sizes {}
  foreach root [lsort -unique [lmap member $band {lindex $member 3}]] {
    lappend sizes [list $root [llength [lsearch -all -index 3 -exact $band $root]]]
  }
  set sizes [lsort -integer -index 1 $sizes]
  set order {}
  foreach entry [lrange $sizes 0 end-1] {
    lappend order {*}[lsort -integer -index 1 [lsearch -all -inline -index 3 -exact $band [lindex $entry 0]]]
  }
  set main [lsearch -all -inline -index 3 -exact $band [lindex $sizes end 0]]
  set half [expr {[llength $main] / 2}]
  lappend order {*}[lsort -integer -index 1 [lrange $main $half end]]
  lappend order {*}[lsort -integer -decreasing -index 1 [lrange $main 0 [expr {$half - 1}]]]
  lappend chains $order
}

# no chain ends on the first stage of a synchronizer
set chains [lmap chain $chains {
  if {[string match $sync_first_stage_pattern [plain_name [lindex $chain end 0]]]} {
    set chain [linsert [lrange $chain 0 end-1] end-1 [lindex $chain end]]
  }
  set chain
}]

# A synchronizer's first stage may feed its own second stage and nothing else, so every chain takes the
# second stage right after the first, from whichever chain it was in.
proc chain_position {chains prefix} {
  for {set index 0} {$index < [llength $chains]} {incr index} {
    set position [lsearch -glob [lmap member [lindex $chains $index] {plain_name [lindex $member 0]}] "$prefix*"]
    if {$position >= 0} {
      return [list $index $position]
    }
  }
  error "no scan flop named $prefix*"
}

foreach first [lsearch -all -inline -glob [lmap member [concat {*}$chains] {plain_name [lindex $member 0]}] \
    $sync_first_stage_pattern] {
  regexp {^(.*)stage1} $first -> head
  lassign [chain_position $chains ${head}stage2] index position
  set second [lindex $chains $index $position]
  lset chains $index [lreplace [lindex $chains $index] $position $position]
  lassign [chain_position $chains ${head}stage1] index position
  lset chains $index [linsert [lindex $chains $index] [expr {$position + 1}] $second]
}

proc port_net {name} {
  global block
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc output_net {inst pin_name} {
  global block
  set pin [$inst findITerm $pin_name]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

# The scan outputs come tied low from synthesis, through a port buffer or straight from a tie cell; the
# chain's last output takes the tie's place, and ties left without a load are removed.
set ties {}
proc drive_port {name net} {
  global block ties
  set port [$block findBTerm $name]
  set old [$port getNet]
  set driver [expr {$old eq "NULL" ? "NULL" : [driver_of $old]}]
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tied [$input getNet]
    $input disconnect
    $input connect $net
    lappend ties $tied
    return
  }
  if {$old ne "NULL"} {
    $port disconnect
    lappend ties $old
  }
  $port connect $net
}

# stitch, with a lockup latch on the launching tree wherever a chain changes tree
set lockup_master [$db findMaster $scan_lockup_cell]
set lockups 0
set listing [open $report_dir/5_scan_chains.txt w]
set index 0
foreach chain $chains {
  set previous [port_net "$scan_in_port\[$index\]"]
  set previous_root ""
  set previous_flop ""
  set position 0
  foreach member $chain {
    lassign $member flop x y root
    if {$previous_root ne "" && $root ne $previous_root} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$index\_$position"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      set previous [output_net $latch Q]
      $latch setLocation {*}[$previous_flop getLocation]
      $latch setPlacementStatus PLACED
      puts $listing "$index $position [$latch getName] lockup $previous_root"
      incr lockups
    }
    set pin [$flop findITerm SI]
    $pin disconnect
    $pin connect $previous
    set previous [output_net $flop QN]
    set previous_root $root
    set previous_flop $flop
    puts $listing "$index $position [plain_name $flop] $root"
    incr position
  }
  drive_port "$scan_out_port\[$index\]" $previous
  incr index
}
close $listing

foreach net [lsort -unique $ties] {
  set driver [driver_of $net]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 && $driver ne "NULL"
      && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}
global_connect

set lengths [lmap chain $chains {llength $chain}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set report [open $report_dir/5_scan_stitch.rpt w]
puts $report [format "%d scan flops in %d chains of %d to %d (spread %.2f%%), %d lockup latches" $total \
  $scan_chains $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}] $lockups]
set index 0
foreach chain $chains {
  set trees [lsort -unique [lmap member $chain {lindex $member 3}]]
  puts $report [format "chain %d: %5d flops, trees %s, %s ... %s" $index [llength $chain] $trees \
    [plain_name [lindex $chain 0 0]] [plain_name [lindex $chain end 0]]]
  incr index
}
close $report

save_stage 5_scan_stitch
