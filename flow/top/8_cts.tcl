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
# options of the tool's own tree builder, such as its skew limit, come from the hook file
set cts_options {}
run_hook cts
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$cts_options

# SRAM clock pins on the register tree
# Each SRAM is clocked at the depth of the leaf of the nearest ungated register, which sits in the channel it
# faces, through a buffer of its own fed from the net that feeds that leaf. The SRAM's clock pin loads a net as
# much as some fifty flops, and a leaf in a channel can reach registers 90 um away, which then saw slow edges.
set index 0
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
  set leaf_driver {}
  foreach term [$leaf getITerms] {
    if {[$term isOutputSignal]} {
      set leaf_driver [$term getInst]
    }
  }
  if {$leaf_driver eq ""} { error "leaf [$leaf getName] has no driver" }
  set feed [[$leaf_driver findITerm A] getNet]

  set buffer [odb::dbInst_create $block [$db findMaster $clock_root_buffer] sram_clkbuf_$index]
  set net [odb::dbNet_create $block sram_clknet_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  # placed on the clock pin, and moved to the nearest free site outside the SRAM's halo by legalization
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr index
}
detailed_placement

source flow/top/scan_order.tcl

# port budgets count from the mean arrival of the built tree
# The constraints pick their reference register when they are read, on the parasitics then loaded. Read before
# the estimate, they picked it on bare pins, and hold repair padded the texture inputs 30 to 60 ps beyond need.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# repair
unset_case_analysis [get_ports $scan_enable_port]
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]
repair_timing -setup -setup_margin $final_setup_margin
repair_timing -hold -hold_margin $final_hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 8_cts

save_stage 8_cts
