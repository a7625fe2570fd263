source flow/top/common.tcl
load_stage 6_place $timing_corners
free_hold_cells

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_routing_adjustments
set db [ord::get_db]
set block [ord::get_db_block]

# SRAM clock pins off the tree
# The tree builder puts SRAMs and tiles on one macro tree and clocks the SRAMs far from their registers, so
# their pins are taken off clk here and joined to the register tree once it stands.
set srams {}
set free_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set pin [$inst findITerm $sram_clock_pin]
    set clock_net [$pin getNet]
    lappend srams $pin
    $pin disconnect
  }
}
foreach pin [$clock_net getITerms] {
  if {[[$pin getMTerm] getName] eq "CLK" && ![string match ICG* [[[$pin getInst] getMaster] getName]]} {
    lappend free_flops [$pin getInst]
  }
}

# tree
# the platform prices clock wires at 51 ohm/um, against 19 on M5, where the trunk is routed
set_wire_rc -clock -layer $clock_wire_layer
# The tree is built at SS, while the clock pins' slew limit holds at TT, where edges are about a third faster.
set_max_transition $clock_max_slew -clock_path [all_clocks]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

# SRAM clock pins on the register tree
# each SRAM takes the leaf net of the nearest ungated register, which sits in the channel it faces
foreach pin $srams {
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set best_distance 1e18
  foreach flop $free_flops {
    lassign [$flop getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  set leaf [[$best findITerm CLK] getNet]
  $pin connect $leaf

  # The SRAM's clock pin loads the leaf as much as some fifty flops, so the leaf's driver becomes the largest
  # clock buffer.
  foreach driver [$leaf getITerms] {
    if {[$driver isOutputSignal]} {
      [$driver getInst] swapMaster [$db findMaster $clock_root_buffer]
    }
  }
}

# port budgets count from the mean arrival of the built tree
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# repair
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]
repair_timing -setup -setup_margin $final_setup_margin
# scan_en is free again for hold, so that the shift paths are padded too
unset_case_analysis [get_ports $scan_enable_port]
repair_timing -hold -hold_margin $final_hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 8_cts

save_stage 8_cts
