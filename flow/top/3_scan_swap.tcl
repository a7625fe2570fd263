source flow/top/common.tcl
load_stage 2_power

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# flops to scan flops
# The scan flop has two more pins than its plain twin, so each flop is made anew under its own name and in
# its own placement group; its SI stays open until the chains are stitched.
set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF\w+)_ASAP7_75t_(\w+)$} $master -> kind flavour]} {
    continue
  }
  if {![dict exists $scan_flop_map $kind]} {
    lappend refused "[plain_name $inst] ($master)"
    continue
  }
  set twin [$db findMaster "[dict get $scan_flop_map $kind]_ASAP7_75t_$flavour"]
  set name [$inst getName]
  set group [$inst getGroup]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  incr swapped
}
if {[llength $refused]} {
  error "flops without a scan twin: [join [lrange $refused 0 9] {, }]"
}
global_connect

set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr gates
  }
}
set report [open $report_dir/3_scan_swap.rpt w]
puts $report "scan flops $swapped, clock gates $gates, scan enable loads [llength [$scan_enable getITerms]]"
close $report

save_stage 3_scan_swap
