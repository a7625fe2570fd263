source flow/top/common.tcl
load_stage 3_scan_swap

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_routing_adjustments

# The placer swells cells where its trial routes overflow, so that the channels and the rows beside the
# SRAMs keep room for the buses that cross them. Its timing passes buffer and size on ideal clocks with the
# cells still bunched; those changes are undone, so that placement repair buffers every net on the cells'
# final places. With the placer's buffers removed afterwards instead, one of repair's buffers came out on an
# unrelated net and broke an APB counter's adder.
# The swelling aims at 90% of each gcell's tracks rather than all of them, since the tree, hold repair and
# the buffers on routed wires fill the rows below the vertex SRAMs further. Aimed at all of them, the fresh
# route after the tree ran 33 tracks over in those rows.
global_placement -timing_driven -routability_driven -density $place_density -routability_target_rc_metric 0.9 \
  -keep_resize_below_overflow 0

report_units $report_dir/4_global_place.rpt

save_stage 4_global_place
