source [file join [file dirname [info script]] common.tcl]

load_stage 2_power

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# ASAP7's scan flop has only QN, so only DFFHQN flops have a twin, and the
# twin has more terminals, so each flop is made anew under its own name.
set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp $scan_flop_pattern $master -> drive vt]} {
    set twin [$db findMaster [format $scan_twin $drive $vt]]
    if {$twin eq "NULL"} { error "no scan twin for $master" }
    set name [$inst getName]
    set nets [dict create]
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[string match DFF* $master]} {
    lappend refused "[$inst getName] ($master)"
  }
}
if {[llength $refused]} { error "flops without a scan twin: [join [lrange $refused 0 9] {, }]" }
global_connect

set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { incr gates }
}

report_to scan_swap.rpt {
  puts "scan flops: $swapped, clock gates kept: $gates"
  report_design_area
}

save_stage 3_scan_swap
