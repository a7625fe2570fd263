# inputs
set design vcu
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set netlist build/vcu/synth/vcu.v
set sdc_file constraints/vcu_func.sdc
set tile_lef build/vcu_tile/abstract/vcu_tile.lef
set tile_lib build/vcu_tile/abstract/vcu_tile_ss.lib
set result_dir build/vcu/layout
set report_dir build/vcu/reports
set vt_flavours {L R SL}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7*}
# The delay cells are barred with the weak xp sizes. From the clock tree on they pad hold in place of chains
# of plain buffers, with less area for the same delay.
set hold_delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# floorplan
set die_aspect 2.0
set tile_master vcu_tile
set sram_master fakeram_256x128
set tile_channel_max 12.0
set spine_min_height 116.0
set sram_row_margin 10.0
# Rows beyond the least margin go south of the SRAMs, where the buses of tile 4 and the feeder's wires
# meet at the mouth of the eastern vertex channel. The north rows carried little at the first routes.
set sram_spare_rows south
set sram_rail_clearance 0.1
set mouth_overhang 1.0
set mouth_depth 6.0
set sram_row_halo 0.03
set tile_row_gap 0.1
set sram_channel_halo 1.0
set sram_pair_channel 16.0
set west_interface_width 10.0
set feeder_width 40.0
set merge_width 80.0
set read_port_width 20.0
set macro_track_pitch 0.048
set vertex_sram_pattern *vertex_buffer*
set survivor_sram_pattern *survivor_list*
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25.0
set west_pin_layers {M4}
set east_pin_layers {M4}
set tex_pin_layer M7
set tex_outer_share 0.75
set tex_edge_margin 2.0
set tex_stage_depth 2.7
set column_strip_depth 12.0

# power grid
set rail_width 0.018
set spine_m5_width 0.12
set spine_m5_pitch 5.4
set spine_m6_width 0.288
set spine_m6_pitch 5.4
set mesh_m7_width 0.544
set mesh_m7_pitch 10.8
set mesh_m7_offset 2.7
set mesh_m8_width 1.6
set mesh_m8_pitch 21.6
set mesh_m9_width 1.6
set mesh_m9_pitch 21.6
set m6_m7_cut_pitch 0.078
set m7_m8_cut_pitch 0.114
set m8_m9_cut_pitch 0.114
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# scan
set scan_chains 8
set scan_balance 0.10
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_lockup_cell DLLx1_ASAP7_75t_L
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set sync_first_stage_pattern *sync*.stage1*
# scan_en tree: a bin of 30 um holds about 200 enables in the densest parts of the spine
set scan_enable_bin 30.0
set scan_enable_leaf_pins 48
set scan_enable_branches 16
set scan_enable_root_buffer BUFx16f_ASAP7_75t_R
set scan_enable_branch_buffer BUFx12f_ASAP7_75t_R
set scan_enable_leaf_buffer BUFx6f_ASAP7_75t_R
set scan_enable_max_slew 200

# placement
set place_density 0.60
set ocv_derate 0.05
set sram_derate 0.10
set placed_wns_limit 35

# routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set max_power_layer M9
# M2 keeps a fifth of its tracks back: at a quarter the rows south of the SRAMs ran full on M2 in every run,
# and every run routed with no router violations there, also those with global-route overflow.
set routing_adjustments {M2 0.20 M3 0.25 M4 0.15 M5 0.25 M6 0.10 M7 0.25}
set cut_budget 0.70
set route_congestion_iterations 100

# clock tree
set timing_corners {SS FF}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 30
set clock_max_slew 75
set sram_clock_pin clk
set tile_clock_pin clk

# repair after the tree
set final_setup_margin 5
# Sign-off reads hold within 3 ps of the flow once the port budgets start from the extracted tree, and the
# scan outputs
# Read by the constraints: flat timing takes the port budgets from the register nearest the mean arrival of
# all registers, the tiles' included, up to 9 ps earlier than the top's own, so the flow's repair keeps the
# scan outputs this far inside their budget.
set scan_out_reserve 10

# routed repair holds 5 ps on extracted wires, so placement and global routing pad to 6 ps.
set final_hold_margin 6

# local relief of the spine after the fresh global route: rounds, and gcells around each full one
set relief_rounds 3
set relief_reach 1

# detailed route
set droute_end_iter 64

# routed repair
# Sign-off's extraction reads register paths 8 ps better than the flow's and long wires up to 8 ps worse,
# which the scan inputs of the tiles carry, so the repair aims 10 ps higher.
set eco_setup_margin 10
set eco_hold_margin 5

# fill
# each threshold voltage has its own implant, so every flavour brings its own fill
set fill_cells {}
foreach flavour {L R SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$flavour
  }
}
