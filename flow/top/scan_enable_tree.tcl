# scan_en is held through the whole shift and through capture, so its tree is built for slew and load alone. The
# buffers that placement put on it are replaced by three levels: a root at the port, a branch for each share of
# the spine's width, and a leaf for each bin of scan enables. Its nets are then kept from timing repair.

set block [ord::get_db_block]
set db [ord::get_db]
set enable_net [[$block findBTerm $scan_enable_port] getNet]

# the tree that placement built, and the scan enables it reaches
set old_buffers {}
set sinks {}
set front [list $enable_net]
while {[llength $front]} {
  set next {}
  foreach net $front {
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend old_buffers $inst
        lappend next [[$inst findITerm Y] getNet]
      } elseif {[regexp {^INV} $master]} {
        error "inverter [$inst getName] on the scan_en tree"
      } elseif {[[$pin getMTerm] getName] in {SE scan_en}} {
        lappend sinks $pin
      } else {
        error "scan_en reaches [$inst getName]/[[$pin getMTerm] getName], which is no scan enable"
      }
    }
  }
  set front $next
}
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

proc pin_center {pin} {
  set box [[$pin getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc tree_buffer {name master input points} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  # a net may not share its instance's name in the Verilog netlist
  set net [odb::dbNet_create $block ${name}_out]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $inst setPlacementStatus PLACED
  return $inst
}

# root at the port
set port_box [[$block findBTerm $scan_enable_port] getBBox]
set core [$block getCoreArea]
set root [tree_buffer scan_enable_root $scan_enable_root_buffer $enable_net \
  [list [list [expr {max([$core xMin], [$port_box xMin])}] [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]]]
set root_net [[$root findITerm Y] getNet]

# leaves: bins of the core, each cut into groups of at most the leaf's pin count, west to east
set pitch [dbu $scan_enable_bin]
set bins [dict create]
foreach pin $sinks {
  lassign [pin_center $pin] x y
  dict lappend bins [list [expr {($x - [$core xMin]) / $pitch}] [expr {($y - [$core yMin]) / $pitch}]] [list $pin $x $y]
}
set leaves {}
set index 0
foreach key [lsort -dictionary [dict keys $bins]] {
  set members [lsort -integer -index 1 [dict get $bins $key]]
  for {set first 0} {$first < [llength $members]} {incr first $scan_enable_leaf_pins} {
    set group [lrange $members $first [expr {$first + $scan_enable_leaf_pins - 1}]]
    lappend leaves [list $index $group]
    incr index
  }
}

# branches: equal shares of the core's width, each driving the leaves whose pins lie mostly in it
set share [expr {([$core xMax] - [$core xMin]) / $scan_enable_branches}]
set branch_leaves [dict create]
foreach leaf $leaves {
  lassign $leaf index group
  set xs [lmap member $group {lindex $member 1}]
  set ys [lmap member $group {lindex $member 2}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set branch [expr {min($scan_enable_branches - 1, ($x - [$core xMin]) / $share)}]
  dict lappend branch_leaves $branch [list $index $group $x $y]
}
set leaf_count 0
set largest 0
dict for {branch members} $branch_leaves {
  set points [lmap member $members {lrange $member 2 3}]
  set branch_inst [tree_buffer scan_enable_branch_$branch $scan_enable_branch_buffer $root_net $points]
  set branch_net [[$branch_inst findITerm Y] getNet]
  foreach member $members {
    lassign $member index group x y
    set leaf [tree_buffer scan_enable_leaf_$index $scan_enable_leaf_buffer $branch_net [list [list $x $y]]]
    set leaf_net [[$leaf findITerm Y] getNet]
    foreach entry $group {
      set pin [lindex $entry 0]
      $pin disconnect
      $pin connect $leaf_net
    }
    incr leaf_count
    set largest [expr {max($largest, [llength $group])}]
  }
}

# Placement legalizes the new buffers. Timing repair never sees the tree, since scan_en is held in every mode.
# The leaves and their enable nets are kept as built. The root and branch nets span up to the core's width, and
# their slew on routed wires reached 414 ps at SS against 320, so electrical repair may buffer them like any net.
foreach net [$block getNets] {
  if {[string match scan_enable_leaf_*_out [$net getName]]} {
    $net setDoNotTouch 1
  }
}
foreach inst [$block getInsts] {
  if {[string match scan_enable_leaf_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set scan_enable_summary [format "scan_en: %d scan enables, %d buffers removed, a root, %d branches and %d leaves of up to %d pins" \
  [llength $sinks] [llength $old_buffers] [dict size $branch_leaves] $leaf_count $largest]
