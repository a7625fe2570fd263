# Chains in the order of the built tree's leaves. Each chain keeps the flops that stitching gave it. Within the
# part that runs on the core clock, the flops of one leaf net follow each other, and the leaves follow the order
# that the chain passed them in, so that almost every scan hop launches and captures on one leaf and needs no
# hold padding. Repeaters that fed only the old scan inputs are removed, and repair builds what the new hops need.

set block [ord::get_db_block]

proc chain_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

# The element behind a scan input: back through repeaters to a flop, a lockup latch or a port. Returns the
# element (an instance, or the port's name) and the pin by which the path leaves the element's own net.
proc chain_source {pin} {
  while 1 {
    set net [$pin getNet]
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [list [[lindex $ports 0] getName] $pin]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      error "scan path at [[$pin getInst] getName] has no driver"
    }
    set inst [$driver getInst]
    if {![chain_repeater $inst]} {
      return [list $inst $pin]
    }
    set pin [$inst findITerm A]
  }
}

# the element that feeds each scan flop, lockup latch and scan output
set source_of [dict create]
set exit_pin [dict create]
set leaf_of [dict create]
set elements {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    set input [$inst findITerm SI]
    dict set leaf_of $inst [[$inst findITerm CLK] getNet]
  } elseif {[string match scan_lockup_* [$inst getName]]} {
    set input [$inst findITerm D]
  } else {
    continue
  }
  lassign [chain_source $input] source pin
  dict set source_of $inst $source
  dict set exit_pin $inst $pin
  lappend elements $inst
}
set next_of [dict create]
dict for {inst source} $source_of {
  dict set next_of $source $inst
}
# The input of the first repeater on the way to a scan output that serves the output alone: back from the port
# while each repeater's output net has one load and no port. Repair may have hung functional loads on a
# repeater of the scan output path, since it carried the last flop's signal, so only the part that serves the
# output alone may be fed from another flop.
proc exit_path_pin {pin} {
  while 1 {
    set net [$pin getNet]
    set driver [net_driver $net]
    if {$driver eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 2} {
      return $pin
    }
    set inst [$driver getInst]
    if {![chain_repeater $inst]} {
      return $pin
    }
    set pin [$inst findITerm A]
  }
}

# the last flop of each chain drives a scan output, through repeaters
for {set index 0} {$index < $scan_chains} {incr index} {
  set port [$block findBTerm "$scan_out_port\[$index\]"]
  set net [$port getNet]
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    error "$scan_out_port\[$index\] has no driver"
  }
  set inst [$driver getInst]
  if {[chain_repeater $inst]} {
    lassign [chain_source [$inst findITerm A]] source
    set pin [exit_path_pin [$inst findITerm A]]
  } else {
    set source $inst
    set pin $port
  }
  dict set next_of $source "$scan_out_port\[$index\]"
  dict set exit_pin "$scan_out_port\[$index\]" $pin
}

# the core clock part of each chain: after its last lockup latch, or all of it
set reordered 0
set leaf_hops_before 0
set leaf_hops_after 0
set listing [open $report_dir/8_scan_chains.txt w]
for {set index 0} {$index < $scan_chains} {incr index} {
  set chain {}
  set element "$scan_in_port\[$index\]"
  while {[dict exists $next_of $element]} {
    set element [dict get $next_of $element]
    lappend chain $element
  }
  if {[lindex $chain end] ne "$scan_out_port\[$index\]"} {
    error "chain $index does not end at its scan output"
  }
  set start 0
  for {set position 0} {$position < [llength $chain] - 1} {incr position} {
    if {[string match scan_lockup_* [[lindex $chain $position] getName]]} {
      set start [expr {$position + 1}]
    }
  }
  set part [lrange $chain $start end-1]
  set entry_net [[[lindex $chain $start] findITerm SI] getNet]

  # units: a synchronizer's first stage keeps its second stage right behind it
  set units {}
  for {set position 0} {$position < [llength $part]} {incr position} {
    set flop [lindex $part $position]
    if {[string match $sync_first_stage_pattern [plain_name $flop]]} {
      set second [lindex $part [expr {$position + 1}]]
      regsub {stage1} [plain_name $flop] stage2 expected
      if {$second eq "" || ![string match "${expected}*" [plain_name $second]]} {
        error "[plain_name $flop] is not followed by its second stage in chain $index"
      }
      lappend units [list $flop $second]
      incr position
    } else {
      lappend units [list $flop]
    }
  }

  # leaves in the order the chain first met them, then the units of each leaf in chain order
  set leaves {}
  set members [dict create]
  foreach unit $units {
    set leaf [dict get $leaf_of [lindex $unit 0]]
    if {![dict exists $members $leaf]} {
      lappend leaves $leaf
    }
    dict lappend members $leaf $unit
  }
  set order {}
  foreach leaf $leaves {
    foreach unit [dict get $members $leaf] {
      lappend order {*}$unit
    }
  }

  # restitch the part
  set previous $entry_net
  set previous_leaf ""
  foreach flop $part {
    if {[dict get $leaf_of $flop] ne $previous_leaf && $previous_leaf ne ""} {
      incr leaf_hops_before
    }
    set previous_leaf [dict get $leaf_of $flop]
  }
  # the listing holds the whole chain in 5_scan_chains.txt's form: the part ahead of the last lockup latch
  # as it stands, each latch on the position of the flop after it, then the reordered part
  set position 0
  foreach element [lrange $chain 0 [expr {$start - 1}]] {
    if {[string match scan_lockup_* [$element getName]]} {
      puts $listing "$index $position [$element getName] lockup [[[$element findITerm CLK] getNet] getName]"
    } else {
      puts $listing "$index $position [plain_name $element] [[dict get $leaf_of $element] getName]"
      incr position
    }
  }
  set previous_leaf ""
  foreach flop $order {
    set pin [$flop findITerm SI]
    if {[$pin getNet] ne $previous} {
      $pin disconnect
      $pin connect $previous
      incr reordered
    }
    if {[dict get $leaf_of $flop] ne $previous_leaf && $previous_leaf ne ""} {
      incr leaf_hops_after
    }
    set previous_leaf [dict get $leaf_of $flop]
    set previous [[$flop findITerm QN] getNet]
    puts $listing "$index $position [plain_name $flop] [[dict get $leaf_of $flop] getName]"
    incr position
  }
  set exit [dict get $exit_pin [lindex $chain end]]
  if {[$exit getNet] ne $previous} {
    $exit disconnect
    $exit connect $previous
  }
}
close $listing

# repeaters left without a load
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![chain_repeater $inst] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set found 1
  }
}
set channel [open $report_dir/8_scan_order.rpt w]
puts $channel "scan inputs moved: $reordered"
puts $channel "leaf changes along the core clock parts: $leaf_hops_before before, $leaf_hops_after after"
puts $channel "repeaters removed without a load: $removed"
close $channel
