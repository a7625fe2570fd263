set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]

set spine_bottom 1e12
set spine_top 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set spine_bottom [expr {min($spine_bottom, [$box yMin])}]
  set spine_top [expr {max($spine_top, [$box yMax])}]
}

set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set number [$layer getRoutingLevel]
  if {$number >= [[$tech findLayer $min_routing_layer] getRoutingLevel]
      && $number <= [[$tech findLayer $max_routing_layer] getRoutingLevel]} {
    lappend layers $layer
  }
}

# gcell usage, by layer and for each direction
set table [open $cut_table w]
puts $table "x0,y0,x1,y1,[join [lmap layer $layers {set name [$layer getName]; string cat ${name}_capacity , ${name}_usage}] ,]"
set gcells [dict create]
for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
  for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
    set values {}
    foreach layer $layers {
      set capacity [$grid getCapacity $layer $i $j]
      set usage [$grid getUsage $layer $i $j]
      dict set gcells $i $j [$layer getName] [list $capacity $usage]
      lappend values $capacity $usage
    }
    puts $table "[um [lindex $grid_x $i]],[um [lindex $grid_y $j]],[um [lindex $grid_x $i+1]],[um [lindex $grid_y $j+1]],[join $values ,]"
  }
}
close $table

# east-west cuts through the spine
# A cut is one column of gcells over the rows of the spine. The router counts obstructions and supply
# straps into a gcell's usage, so the wires are counted from the route guides: those that run through the
# column on a horizontal layer cross the cut, and any guide in a gcell is its own demand. What the usage
# holds beyond that demand is blocked, and the rest of the capacity is the usable tracks.
proc column_of {x} {
  global grid_x
  for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
    if {$x < [lindex $grid_x $i+1]} {
      return $i
    }
  }
  return [expr {[llength $grid_x] - 2}]
}

proc row_of {y} {
  global grid_y
  for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
    if {$y < [lindex $grid_y $j+1]} {
      return $j
    }
  }
  return [expr {[llength $grid_y] - 2}]
}

set spine_rows {}
for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
  set middle [expr {([lindex $grid_y $j] + [lindex $grid_y $j+1]) / 2}]
  if {$middle > $spine_bottom && $middle < $spine_top} {
    lappend spine_rows $j
  }
}

set cuts {}
foreach {group pattern} {vertex *vertex_buffer* survivor *survivor_list*} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master && [string match $pattern [plain_name $inst]]} {
      lappend boxes [$inst getBBox]
    }
  }
  set index 0
  foreach box [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $boxes] {
    lappend cuts "$group SRAM $index" [column_of [expr {([$box xMin] + [$box xMax]) / 2}]]
    incr index
  }
}
lappend cuts "spine middle" [column_of [expr {([$die xMin] + [$die xMax]) / 2}]]

set horizontal {}
foreach layer $layers {
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lappend horizontal [$layer getName]
  }
}
set columns [lsort -unique -integer [dict values [dict create {*}$cuts]]]
set crossing [dict create]
set local [dict create]
set guides [open $cut_guide r]
while {[gets $guides line] >= 0} {
  if {[llength $line] != 5} {
    continue
  }
  lassign $line x0 y0 x1 y1 layer
  if {[lsearch -exact $horizontal $layer] < 0} {
    continue
  }
  set j [row_of [expr {($y0 + $y1) / 2}]]
  if {[lsearch -exact -integer $spine_rows $j] < 0} {
    continue
  }
  foreach i $columns {
    set west [lindex $grid_x $i]
    set east [lindex $grid_x $i+1]
    if {$x0 < $east && $x1 > $west} {
      dict incr local "$i $j $layer"
      if {$x0 < $west && $x1 > $east} {
        dict incr crossing "$i $layer"
      }
    }
  }
}
close $guides

set report [open $cut_report w]
puts $report "layer adjustments $routing_adjustments; each cut is held to [expr {int($cut_budget * 100)}]% of its usable tracks"
puts $report [format "%-16s %8s  %-58s %7s %9s" cut x "crossing wires / usable tracks by layer" share overflow]
set worst_share 0.0
foreach {name i} $cuts {
  set parts {}
  set demand 0
  set usable 0.0
  foreach layer $horizontal {
    set layer_usable 0.0
    foreach j $spine_rows {
      lassign [dict get $gcells $i $j $layer] capacity usage
      set own [expr {[dict exists $local "$i $j $layer"] ? [dict get $local "$i $j $layer"] : 0}]
      set layer_usable [expr {$layer_usable + $capacity - max(0, $usage - $own)}]
    }
    set layer_demand [expr {[dict exists $crossing "$i $layer"] ? [dict get $crossing "$i $layer"] : 0}]
    lappend parts [format "%s %d/%.0f" $layer $layer_demand $layer_usable]
    incr demand $layer_demand
    set usable [expr {$usable + $layer_usable / (1.0 - [dict get $routing_adjustments $layer])}]
  }
  set overflow 0.0
  foreach j $spine_rows {
    foreach layer $layers {
      lassign [dict get $gcells $i $j [$layer getName]] capacity usage
      set overflow [expr {$overflow + max(0, $usage - $capacity)}]
    }
  }
  set share [expr {$usable > 0 ? $demand / $usable : 1.0}]
  set worst_share [expr {max($worst_share, $share)}]
  puts $report [format "%-16s %8.1f  %-58s %6.1f%% %9.0f" $name [um [lindex $grid_x $i]] [join $parts ", "] \
    [expr {100.0 * $share}] $overflow]
}

set spine_overflow 0.0
for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
  foreach j $spine_rows {
    foreach layer $layers {
      lassign [dict get $gcells $i $j [$layer getName]] capacity usage
      set spine_overflow [expr {$spine_overflow + max(0, $usage - $capacity)}]
    }
  }
}
puts $report [format "spine overflow %.0f tracks, worst cut %.1f%% of usable tracks: %s" $spine_overflow \
  [expr {100.0 * $worst_share}] [expr {$spine_overflow == 0 && $worst_share <= $cut_budget ? "met" : "missed"}]]
close $report
