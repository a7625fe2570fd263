source flow/top/common.tcl
load_stage 3_scan_swap

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_routing_adjustments

# The placer swells cells where its trial routes overflow, so that the channels and the rows beside the
# SRAMs keep room for the buses that cross them.
global_placement -timing_driven -routability_driven -density $place_density

report_units $report_dir/4_global_place.rpt

save_stage 4_global_place
