foreach variable {HANDOFF_LEVEL HANDOFF_CORNER HANDOFF_NETLIST HANDOFF_SDC HANDOFF_SLACKS} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "$variable is not set"
  }
}
set level $::env(HANDOFF_LEVEL)
set corner [string toupper $::env(HANDOFF_CORNER)]
set netlist $::env(HANDOFF_NETLIST)
set model [expr {[info exists ::env(HANDOFF_MODEL)] ? $::env(HANDOFF_MODEL) : ""}]
set platform $::env(FLOW_HOME)/platforms/asap7
source [file join [file dirname [info script]] port_slacks.tcl]
source [file join [file dirname [info script]] handoff_spef.tcl]

# libraries
# The netlist reads the clock gates from the copies that sign-off's timing reads, without the condition on the
# gated clock's falling arc, since the kit's own pass no rising edge with the scan enable high and leave the
# gated registers untimed in shift mode.
set sequential_dir $platform/lib/NLDM
if {$model eq "" && [info exists ::env(HANDOFF_LIBERTY)] && $::env(HANDOFF_LIBERTY) ne ""} {
  set sequential_dir $::env(HANDOFF_LIBERTY)
}
suppress_message STA 1212
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_*.lib*]] 0]
  }
  read_liberty $sequential_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# design
if {$model ne ""} {
  read_lef $::env(HANDOFF_LEF)
  read_liberty $model
  set channel [open $netlist]
  set text [read $channel]
  close $channel
  set header {module LEVEL \(([^)]*)\);\s*\n((?:\s*(?:input|output|inout)\s[^;]*;\s*\n)+)}
  if {![regexp [string map [list LEVEL $level] $header] $text -> ports declarations]} {
    error "no port declarations of $level in $netlist"
  }
  set names [lmap port [split $ports ,] {string trim $port}]
  set wrapper [file rootname $::env(HANDOFF_SLACKS)].v
  set channel [open $wrapper w]
  puts $channel "module ${level}_wrapper ([join $names {, }]);"
  puts -nonewline $channel $declarations
  puts $channel " $level block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design ${level}_wrapper
} else {
  if {$level eq "vcu"} {
    read_lef $::env(HANDOFF_TILE_LEF)
    read_liberty $::env(HANDOFF_TILE_LIB)
  }
  read_verilog $netlist
  link_design $level
  read_signoff_spef $::env(HANDOFF_SPEF)
}

# constraints, with markers around them for the check of the log
puts "handoff constraints begin"
read_sdc $::env(HANDOFF_SDC)
puts "handoff constraints end"

write_port_slacks $::env(HANDOFF_SLACKS)
