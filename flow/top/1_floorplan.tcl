source flow/top/common.tcl

read_physical_views
read_timing_views
read_verilog $netlist
link_design $design
read_sdc $sdc_file
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set tile [$db findMaster $tile_master]
set tile_width [$tile getWidth]
set tile_height [$tile getHeight]
set sram [$db findMaster $sram_master]
set sram_width [$sram getWidth]
set sram_height [$sram getHeight]
set site [[$db findMaster $tap_cell] getSite]
set row_height [$site getHeight]
set track_pitch [dbu $macro_track_pitch]

# spine height
# The spine is the least height that gives a 2:1 die on the row grid, keeps the plain rows above and below
# the SRAMs, and puts the SRAM pins and the east tiles' pins on tracks while those tiles stay flush with
# the die edge.
set site_width [$site getWidth]
set margin_rows [expr {int(ceil(double([dbu $sram_row_margin]) / $row_height))}]
set sram_halo [dbu $sram_row_halo]
set tile_gap [dbu $tile_row_gap]
set spine_height [dbu $spine_min_height]
while 1 {
  set die_height [expr {2 * $tile_height + $spine_height}]
  set die_width [expr {int(round($die_aspect * $die_height))}]
  set tile_channel [expr {($die_width - 4 * $tile_width) / 3.0}]
  if {$tile_channel > [dbu $tile_channel_max]} {
    error "a spine of [um $spine_height] um needs tile channels of [um $tile_channel] um"
  }
  if {$tile_channel >= 0 && $die_height % $row_height == 0 && $die_width % $site_width == 0
      && ($die_width - $tile_width) % $track_pitch == 0} {
    set spine_bottom $tile_height
    set spine_top [expr {$tile_height + $spine_height}]
    set first_row [expr {($spine_bottom + $tile_gap + $row_height - 1) / $row_height}]
    set end_row [expr {($spine_top - $tile_gap) / $row_height}]
    set lowest [expr {($first_row + $margin_rows) * $row_height + $sram_halo}]
    set lowest [expr {(($lowest + $track_pitch - 1) / $track_pitch) * $track_pitch}]
    set highest [expr {($end_row - $margin_rows) * $row_height - $sram_halo - $sram_height}]
    set highest [expr {($highest / $track_pitch) * $track_pitch}]
    if {$lowest <= $highest} {
      set sram_y [expr {(($lowest + $highest) / 2 / $track_pitch) * $track_pitch}]
      if {$sram_spare_rows eq "south"} {
        set sram_y $highest
      }
      # Both SRAM edges stay clear of the rails, whose via stacks under the straps would otherwise sit
      # closer to the SRAM's M4 than the spacing rule allows.
      set clearance [dbu $sram_rail_clearance]
      while {$sram_y >= $lowest} {
        set bottom [expr {$sram_y % $row_height}]
        set top [expr {($sram_y + $sram_height) % $row_height}]
        if {min($bottom, $row_height - $bottom, $top, $row_height - $top) >= $clearance} {
          break
        }
        incr sram_y -$track_pitch
      }
      if {$sram_y < $lowest} {
        error "no SRAM row position between [um $lowest] and [um $highest] um clears the rails"
      }
      break
    }
  }
  incr spine_height
}
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]

initialize_floorplan -die_area [list 0 0 [um $die_width] [um $die_height]] \
  -core_area [list 0 0 [um $die_width] [um $die_height]] -site [$site getName]
source $platform_dir/openRoad/make_tracks.tcl

# rows in the spine only
# The rows keep a gap to the tiles, so that the rails at their outer edges stay clear of the tiles' metal.
foreach row [$block getRows] {
  set row_y [lindex [$row getOrigin] 1]
  if {$row_y < $first_row * $row_height || $row_y >= $end_row * $row_height} {
    odb::dbRow_destroy $row
  }
}

# tiles
# u_tile_0 to u_tile_3 form the north row west to east and are mirrored about the x axis, so that every
# tile's pin edge faces the spine. Inner columns sit on the track pitch so that all copies' pins are on track.
set tile_step [expr {($die_width - $tile_width) / 3.0}]
foreach inst [get_cells -filter "ref_name == $tile_master"] {
  set name [get_full_name $inst]
  regexp {(\d+)$} $name -> index
  set column [expr {$index % 4}]
  set tile_x [expr {int($column * $tile_step / $track_pitch) * $track_pitch}]
  if {$index < 4} {
    place_macro -macro_name $name -location [list [um $tile_x] [um [expr {$die_height - $tile_height}]]] \
      -orientation MX
  } else {
    place_macro -macro_name $name -location [list [um $tile_x] 0] -orientation R0
  }
}

# SRAM groups
# Each group is two pairs whose pins face a shared channel: MY, channel, R0, then the second pair back to
# back with the first. The low halves form the west pair and the high halves the east pair, so that only
# half of a row crosses the other pair.
proc sram_group {pattern} {
  global sram_master
  set entries {}
  foreach inst [get_cells -filter "ref_name == $sram_master"] {
    set name [get_full_name $inst]
    if {[string match $pattern $name]} {
      lappend entries [list [string match *high* $name] $name]
    }
  }
  if {[llength $entries] != 4} {
    error "expected four SRAMs matching $pattern, found [llength $entries]"
  }
  return [lmap entry [lsort -integer -index 0 [lsort -index 1 $entries]] {lindex $entry 1}]
}

set pair_channel [dbu $sram_pair_channel]
set group_width [expr {4 * $sram_width + 2 * $pair_channel}]

proc place_sram_group {names group_x} {
  global sram_width pair_channel sram_y
  set offsets [list 0 [expr {$sram_width + $pair_channel}] [expr {2 * $sram_width + $pair_channel}] \
                 [expr {3 * $sram_width + 2 * $pair_channel}]]
  foreach name $names offset $offsets orientation {MY R0 MY R0} {
    place_macro -macro_name $name -location [list [um [expr {$group_x + $offset}]] [um $sram_y]] \
      -orientation $orientation
  }
}

set vertex_x [dbu $west_interface_width]
set vertex_end [expr {$vertex_x + $group_width}]
place_sram_group [sram_group $vertex_sram_pattern] $vertex_x
set survivor_x [expr {$die_width - [dbu $read_port_width] - $group_width}]
place_sram_group [sram_group $survivor_sram_pattern] $survivor_x

# taps and macro halos
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $sram_channel_halo -halo_width_y $sram_row_halo

# unit zones
set feeder_end [expr {$vertex_end + [dbu $feeder_width]}]
set merge_west [expr {$die_width / 2 - [dbu $merge_width] / 2}]
set merge_east [expr {$die_width / 2 + [dbu $merge_width] / 2}]

# unit regions
# The pass-through's first stage keeps to the top rows of the spine and its second to the bottom rows,
# under the outer three quarters of the width. The ray queues with the feeder's ray registers are fenced
# just east of the vertex SRAMs and the merge network in the middle, so that their own paths stay short
# and only the column registers carry the long wires. The rest of the feeder is left free to settle beside
# the SRAM channels, so that the rows read from the SRAMs need not cross an SRAM. Regions are closed to
# all other cells, so they are sized with room to spare and leave the rows along the tiles free.
# The column registers of the survivor valid bits join the merge fence, because the merge network's slot
# selection starts from them, while the tiles' outputs have most of a period for the wire.
# The tile enables stay out of the APB fence, because the ray distributor and the feeder read them every
# cycle some 120 um east of it, while their own write path has half a period to spare.
set tex_west_end [expr {int($die_width * (1.0 - $tex_outer_share) * 1.5)}]
set tex_east_start [expr {$die_width - $tex_west_end}]
set tex_depth [expr {int(ceil(double([dbu $tex_stage_depth]) / $row_height)) * $row_height}]
set strip [expr {int(ceil(double([dbu $column_strip_depth]) / $row_height)) * $row_height}]
set rows_bottom [expr {$first_row * $row_height}]
set rows_top [expr {$end_row * $row_height}]
set fence_bottom [expr {$rows_bottom + $tex_depth + $strip}]
set fence_top [expr {$rows_top - $tex_depth - $strip}]
set band_bottom [expr {$rows_bottom + $tex_depth}]
set band_top [expr {$rows_top - $tex_depth}]
set west_end [expr {$vertex_x - [dbu $sram_channel_halo]}]
set regions [list \
  apb [list [list 0 $band_bottom $west_end $band_top]] {u_apb.} \
  tex_north [list [list 0 [expr {$rows_top - $tex_depth}] $tex_west_end $rows_top] \
                  [list $tex_east_start [expr {$rows_top - $tex_depth}] $die_width $rows_top]] \
    {u_passthrough.u_north.} \
  tex_south [list [list 0 $rows_bottom $tex_west_end [expr {$rows_bottom + $tex_depth}]] \
                  [list $tex_east_start $rows_bottom $die_width [expr {$rows_bottom + $tex_depth}]]] \
    {u_passthrough.u_south.} \
  rays [list [list $vertex_end $fence_bottom $feeder_end $fence_top]] \
    {u_feed.u_ray_distributor. u_feed.u_feeder.g_ray[} \
  merge [list [list $merge_west $fence_bottom $merge_east $fence_top]] \
    {u_merge. gen_column[0].u_column.srv_valid_out gen_column[1].u_column.srv_valid_out
     gen_column[2].u_column.srv_valid_out gen_column[3].u_column.srv_valid_out}]

set unfenced {u_apb.u_regs.tile_enable}

proc unit_region {name} {
  global regions unfenced
  foreach prefix $unfenced {
    if {[string first $prefix $name] == 0} {
      return ""
    }
  }
  foreach {region boxes prefixes} $regions {
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        return $region
      }
    }
  }
  return ""
}

set members [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  set region [unit_region [plain_name $inst]]
  if {$region ne ""} {
    dict lappend members $region $inst
  }
}

# Glue cells that synthesis left at the top carry no unit name; one whose every named neighbour lies in
# one fence joins that fence, so that no path inside a fence detours outside it.
set member_of [dict create]
dict for {region insts} $members {
  foreach inst $insts {
    dict set member_of $inst $region
  }
}
for {set pass 0} {$pass < 2} {incr pass} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed] || [dict exists $member_of $inst]
        || ![regexp {^_\d+_$} [$inst getName]]} {
      continue
    }
    set found {}
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst} {
          lappend found [expr {[dict exists $member_of $neighbour] ? [dict get $member_of $neighbour] : "none"}]
        }
      }
    }
    set found [lsort -unique $found]
    if {[llength $found] == 1 && $found ne "none"} {
      dict set member_of $inst $found
      dict lappend members $found $inst
    }
  }
}

foreach {region boxes prefixes} $regions {
  if {![dict exists $members $region]} {
    puts "floorplan: region $region has no cells"
    continue
  }
  set record [odb::dbRegion_create $block $region]
  foreach box $boxes {
    odb::dbBox_create $record {*}$box
  }
  set group [odb::dbGroup_create $record $region]
  foreach inst [dict get $members $region] {
    $group addInst $inst
  }
  puts "floorplan: region $region holds [llength [dict get $members $region]] cells"
}

# wire room east of the vertex channel's mouth
# The rows below the eastern vertex SRAM and on to tile 5 carry tile 4's buses, the broadcast and the feeder's
# own wires, and were the last to overflow. A soft blockage over the rows just above the pass-through band
# keeps the placer's cells out of them, while repair may still put buffers there.
set mouth_west [expr {$vertex_x + 3 * $sram_width + 2 * $pair_channel}]
set mouth_east [expr {int($tile_step / $track_pitch) * $track_pitch + [dbu $mouth_overhang]}]
set mouth_top [expr {$band_bottom + int(ceil(double([dbu $mouth_depth]) / $row_height)) * $row_height}]
set mouth [odb::dbBlockage_create $block $mouth_west $band_bottom $mouth_east $mouth_top]
$mouth setSoft

# pins
# Every west interface lands between the tiles' edges, and clk sits on the spine's centre line. The texture
# bus enters north and leaves south at the same x over the outer three quarters of the width, so that it runs
# on M7 over the tiles; its pins keep clear of the M7 straps that feed the tiles.
suppress_message PPL 70
place_pin -pin_name clk -layer [lindex $west_pin_layers 0] -location [list 0 [um $spine_middle]] \
  -force_to_die_boundary

set tex_tracks {}
set m7_pitch [dbu 0.064]
set m7_offset [dbu 0.016]
set strap_keepout [dbu [expr {$mesh_m7_width / 2 + 1.0}]]
set half_pitch [expr {[dbu $mesh_m7_pitch] / 2}]
set tex_first [expr {$m7_offset + [dbu $tex_edge_margin] / $m7_pitch * $m7_pitch}]
for {set x $tex_first} {$x < $die_width - [dbu $tex_edge_margin]} {incr x $m7_pitch} {
  if {$x > $tex_west_end && $x < $tex_east_start} {
    continue
  }
  set phase [expr {($x - [dbu $mesh_m7_offset]) % $half_pitch}]
  if {$phase < $strap_keepout || $phase > $half_pitch - $strap_keepout} {
    continue
  }
  lappend tex_tracks $x
}
set tex_bits [llength [get_ports tex_in*]]
if {[llength $tex_tracks] < $tex_bits} {
  error "only [llength $tex_tracks] M7 tracks for $tex_bits texture bits"
}
for {set bit 0} {$bit < $tex_bits} {incr bit} {
  set x [lindex $tex_tracks [expr {int(round($bit * ([llength $tex_tracks] - 1.0) / ($tex_bits - 1)))}]]
  place_pin -pin_name "tex_in\[$bit\]" -layer $tex_pin_layer -location [list [um $x] [um $die_height]] \
    -force_to_die_boundary
  place_pin -pin_name "tex_out\[$bit\]" -layer $tex_pin_layer -location [list [um $x] 0] \
    -force_to_die_boundary
}

set west_ports {}
foreach pattern {vtx_wr_* ray_* apb_* rst_n scan_*} {
  foreach port [get_ports $pattern] {
    lappend west_ports [get_full_name $port]
  }
}
set east_ports [lmap port [get_ports srv_rd_*] {get_full_name $port}]
set spine_span "[um $spine_bottom]-[um $spine_top]"
set_io_pin_constraint -pin_names $west_ports -region left:$spine_span
set_io_pin_constraint -pin_names $east_ports -region right:$spine_span
place_pins -hor_layers $west_pin_layers -ver_layers M5

# record
set report [open $report_dir/1_floorplan.rpt w]
puts $report "die [um $die_width] x [um $die_height] um, spine [um $spine_bottom] to [um $spine_top] um\
  ([um $spine_height] um), tile channel [format %.3f [um $tile_channel]] um"
set macros [concat [get_cells -filter "ref_name == $tile_master"] [get_cells -filter "ref_name == $sram_master"]]
foreach inst $macros {
  set record [$block findInst [get_full_name $inst]]
  set box [$record getBBox]
  puts $report [format "%-48s %-3s %9.3f %9.3f %9.3f %9.3f" [plain_name $record] [$record getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
foreach {region boxes prefixes} $regions {
  foreach box $boxes {
    puts $report [format "region %-13s %9.3f %9.3f %9.3f %9.3f" $region {*}[lmap value $box {um $value}]]
  }
}
foreach {zone zone_west zone_east} [list vertex $vertex_x $vertex_end feeder $vertex_end $feeder_end \
    columns_west $feeder_end $merge_west merge $merge_west $merge_east columns_east $merge_east $survivor_x \
    survivor $survivor_x $die_width] {
  puts $report [format "zone %-15s %9.3f %9.3f" $zone [um $zone_west] [um $zone_east]]
}
close $report

save_stage 1_floorplan 1
