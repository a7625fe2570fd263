set top [lindex $argv 0]
set sdc [lindex $argv 1]
set out [lindex $argv 2]
set rtl [lrange $argv 3 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# libraries
# the first file sets the units (ps, fF), so the SRAM's view in ns and pF comes last
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib

# cells
# flops map to DFFHQNx1 alone, whose scan twin SDFHx1 the layout swaps in, and the
# fractional sizes stay barred as the platform bars them in the layout
set_dont_use {
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
    DFFHQNx2_* DFFHQNx3_* DFFHQx4_* DFFLQ* DFFASRHQNx1_*
    SDF* ICG* DHLx* DLLx*
}
# the RTL instantiates this gate, and synthesis adds none of its own
unset_dont_use ICGx1_ASAP7_75t_R
set_thread_count 8

# design
# the top takes the tile as a black box, since the tile is hardened on its own
if {$top eq "vcu"} {
    read_rtl -top vcu -blackbox vcu_tile {*}$rtl
    set_reset_inputs {rst_n apb_rst_n}
} else {
    read_rtl -top $top {*}$rtl
    set_reset_inputs rst_n
}

# modules
# the hierarchy only groups the cells, which are still optimized across it, so that the
# flat netlist names every cell after its module
set_keep_hierarchy -all -across

# registers
# every register keeps its name and polarity so that the sign-off rtl check and the
# equivalence check can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

# clock tree
# port budgets count from the registers' mean clock arrival, which an ideal clock models here;
# on a clock without latency the tree's depth would be added to every port path
set_clock_latency 0 [all_clocks]

# clock gates
# an instantiated gate whose enable is constant would otherwise be removed
set_dont_touch [get_cells -hierarchical u_icg]

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
write_register_record $out/registers.tsv
write_netlist -flat -paths $out/$top.v
