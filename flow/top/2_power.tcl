source flow/top/common.tcl
load_stage 1_floorplan

set block [ord::get_db_block]
set spine_bottom 1e12
set spine_top 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set spine_bottom [expr {min($spine_bottom, [$box yMin])}]
  set spine_top [expr {max($spine_top, [$box yMax])}]
}

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# spine rails and straps, mesh over the whole block
# The M6 straps are counted into the spine from its lowest row, so that none of them lies over a tile.
define_pdn_grid -name block -voltage_domains Core -pins $max_power_layer
add_pdn_stripe -grid block -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid block -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid block -layer M5 -width $spine_m5_width -pitch $spine_m5_pitch -offset 0.3
set m6_offset [expr {[um $spine_bottom] + 1.0}]
set m6_count [expr {int(([um $spine_top] - [um $spine_bottom] - 2.0) / $spine_m6_pitch)}]
add_pdn_stripe -grid block -layer M6 -width $spine_m6_width -pitch $spine_m6_pitch -offset $m6_offset \
  -number_of_straps $m6_count
add_pdn_stripe -grid block -layer M7 -width $mesh_m7_width -pitch $mesh_m7_pitch -offset $mesh_m7_offset
add_pdn_stripe -grid block -layer M8 -width $mesh_m8_width -pitch $mesh_m8_pitch -offset 2.0
# without its own extension the M9 straps end 9 nm past the die, and the abstract then shows pins outside it
add_pdn_stripe -grid block -layer M9 -width $mesh_m9_width -pitch $mesh_m9_pitch -offset 2.0 -extend_to_boundary
add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
add_pdn_connect -grid block -layers {M5 M6}
add_pdn_connect -grid block -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid block -layers {M7 M8} -cut_pitch $m7_m8_cut_pitch
add_pdn_connect -grid block -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# tiles: their M6 supply straps meet the M7 mesh
define_pdn_grid -name tiles -macro -cells $tile_master -voltage_domains Core
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# SRAMs: their M4 supply pins meet the spine's M5 straps
define_pdn_grid -name srams -macro -cells $sram_master -voltage_domains Core
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

set report [open $report_dir/2_power.rpt w]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $report_dir/2_power_$net.rpt} message]} {
    puts $report "$net: $message"
  } else {
    puts $report "$net: connected"
  }
}
close $report

save_stage 2_power
