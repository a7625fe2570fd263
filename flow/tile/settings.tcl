# outline
# The outline is sized from the cell area after the trial clock tree and
# repair by scripts/tile_outline.py, on a 0.432 um grid in x and 0.54 um in y
# so that sites, rows and the tracks of the pins line up.
set target_utilization 0.62
set die_width 101.952
set die_height 52.380
set core_margin_left 0.54
set core_margin_right 0.54
set core_margin_bottom 0.54
set core_margin_top 0.54

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# routing
set signal_layers M2-M6
set clock_layers M4-M6
set layer_adjustment 0.25

# pins
set pin_layer M5
set pin_track_pitch 0.048
set pin_track_offset 0.012
set pin_tracks_apart 2
set pin_size {0.024 0.4}
# buses west to east along the north edge, with clk near the middle
set pin_order {
  srv_data srv_valid srv_credit bc_credit ray_data clk
  rst_n bc_valid bc_first bc_block bc_vertex scan_en
}
# buses placed apart at the west corner of the north edge
set pin_corner_order {scan_out scan_in}
set pin_corner_x 2.0

# power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513

# scan
set scan_chains 8
set scan_flop_pattern {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$}
set scan_twin {SDFHx%s_ASAP7_75t_%s}
set scan_band 4.32
# the last flop of a chain is looked for within this reach of its scan_out pin
set scan_tail_reach 20.0
set scan_tail_load_weight 2.0
set scan_tail_flop SDFHx2_ASAP7_75t_SL
set scan_port_buffer BUFx6f_ASAP7_75t_SL
set sync_first_stage {*sync*.stage1*}

# placement
set place_density 0.68
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set setup_margin 0

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set hold_margin 0.0

# final clock tree and repair
# Registers at the tile's edge must stay within 30 ps of the mean arrival at
# every corner, so the tree may not trade skew for slack.
set clock_max_skew 25
# Sign-off times each corner alone and the flat run of the top reads hold inside
# the tile a few picoseconds worse, so hold is repaired with this much in hand.
set final_hold_margin 12
set final_setup_margin 5

# routing
set route_congestion_iterations 100
# each threshold voltage has its own implant, so every flavour brings its own fill
set fill_cells {}
foreach flavour {L R SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$flavour
  }
}
