# The fast view gets slow delays when both corners share a session, so each corner runs alone.
set corner [string toupper $::env(FLAT_CORNER)]
if {$corner ni {SS TT FF}} {
  error "FLAT_CORNER must be SS, TT or FF, not $corner"
}
set scene [string tolower $corner]

if {![info exists ::env(SIGNOFF_MODE)] || $::env(SIGNOFF_MODE) eq ""} {
  set ::env(SIGNOFF_MODE) func
}
set mode $::env(SIGNOFF_MODE)
if {$mode ni {func shift}} {
  error "SIGNOFF_MODE must be func or shift, not $mode"
}

# inputs
foreach {name variable default} [subst -nocommands {
  top_netlist FLAT_TOP_NETLIST build/vcu/layout/final.v
  top_spef FLAT_TOP_SPEF build/vcu/layout/final.spef
  tile_netlist FLAT_TILE_NETLIST build/vcu_tile/final.v
  tile_spef FLAT_TILE_SPEF build/vcu_tile/final.spef
  sdc_file FLAT_SDC constraints/vcu_$mode.sdc
  out_dir FLAT_RESULTS build/vcu/flat
}] {
  set $name $default
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    set $name $::env($variable)
  }
}
foreach file [list $top_netlist $top_spef $tile_netlist $tile_spef $sdc_file] {
  if {![file isfile $file]} {
    error "$file is missing"
  }
}
set out_dir $out_dir/$mode/$scene
puts "mode $mode at $corner, constraints $sdc_file"
file mkdir $out_dir
set summary [open $out_dir/summary.txt.new w]

proc stage {name} {
  puts [format "stage %-12s %6.0f s" $name [elapsed_run_time]]
}

# The functional figures keep their plain names, which signoff/pending uses, and the others carry their mode.
proc figure {key kind value unit {detail ""}} {
  global summary scene mode
  if {$mode ne "func"} {
    set key [regsub {^vcu_flat_} $key vcu_flat_${mode}_]
  }
  puts $summary [string trimright "${key}_$scene $kind $value $unit $detail"]
  flush $summary
}

# libraries
# the platform's own Liberty files carry timing groups on output pins, which the reader skips
suppress_message STA 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_*.lib*]] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
stage libraries

# netlists
read_verilog $tile_netlist
read_verilog $top_netlist
link_design -no_black_boxes vcu

set tiles {}
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] eq "vcu_tile"} {
    lappend tiles [get_full_name $inst]
  }
}
set tiles [lsort $tiles]
stage link
if {![llength $tiles]} {
  error "no vcu_tile instance in $top_netlist"
}
puts "tiles: $tiles"

# parasitics
# The top goes first, because each tile's port nets are joined to the top net that their pin sits on,
# and a later top read would replace those joined networks.
read_spef $top_spef
foreach tile $tiles {
  read_spef -path $tile $tile_spef
}
stage parasitics

# Drivers of dangling nets (unused adder carries, spare SRAM outputs) have nothing to annotate, so only
# those with a load count. Partly annotated drivers all count.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set channel [open $out_dir/parasitics.rpt w]
puts $channel [string trimright $text]
set section ""
set counts [dict create loaded 0 dangling 0 partial 0]
foreach line [split $text \n] {
  set name [string trim $line]
  if {[regexp {^Found ([0-9]+) (partially )?unannotated drivers\.$} $name -> number partly]} {
    set section [expr {$partly eq "" ? "whole" : "partial"}]
    dict set found $section $number
  } elseif {$name eq ""} {
    continue
  } elseif {$section eq "partial"} {
    dict incr counts partial
  } elseif {$section eq "whole"} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      error "unannotated driver $name not found"
    }
    # an open pin gives the net NULL
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "NULL" && [llength $net] && [llength [get_pins -of_objects $net]] > 1} {
      puts $channel "loaded: $name"
      dict incr counts loaded
    } else {
      dict incr counts dangling
    }
  } else {
    error "parasitic annotation report not understood: $line"
  }
}
close $channel
dict with counts {
  if {![info exists found] || [dict get $found whole] != $loaded + $dangling || [dict get $found partial] != $partial} {
    error "parasitic annotation report not understood, see $out_dir/parasitics.rpt"
  }
  figure vcu_flat_unannotated count [expr {$loaded + $partial}] drivers \
    "with loads ($partial partly annotated), besides $dangling on nets without a load"
}

# constraints
# The port budgets count from the built tree's mean register arrival, as in sign-off. Here the tiles'
# registers count in that mean too, which puts the reference earlier than in the top's own timing.
set clock_tree_built 1
# clk and apb_clk are unrelated, and their crossings are bounded by set_max_delay alone
suppress_message STA 1010
read_sdc $sdc_file
set_propagated_clock [all_clocks]
stage constraints

set channel [open $out_dir/clock_reference.rpt w]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  puts $channel [format "%-8s mean register arrival %.1f ps" $clock [mean_clock_arrival $clock]]
}
foreach label [lsort [array names ::clock_arrival::chosen]] {
  puts $channel "reference pin [string map {, { }} $label]"
}
close $channel

# worst path of a selection as start, end and slack; none where nothing is timed
proc worst_path {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return {none {} {}}
  }
  set end [lindex $ends 0]
  list [format %.1f [get_property $end slack]] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]
}

proc path_figure {key kind args} {
  lassign [worst_path {*}$args] slack start end
  figure $key $kind $slack ps [expr {$slack eq "none" ? "no path" : "from $start to $end"}]
}

# setup and hold
set fields {slew capacitance fanout}
foreach {check side} {setup max hold min} {
  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format summary \
    > $out_dir/$check.rpt
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -fields $fields -digits 1 \
    >> $out_dir/$check.rpt
  path_figure vcu_flat_$check slack -path_delay $side
}

# tile boundaries
# the clock pins carry no data, and scan enable is held by case analysis
set tile_inputs {}
set tile_outputs {}
foreach tile $tiles {
  foreach pin [get_pins $tile/*] {
    set port [get_property $pin name]
    if {[get_property $pin direction] eq "output"} {
      lappend tile_outputs $pin
    } elseif {$port ni {clk scan_en}} {
      lappend tile_inputs $pin
    }
  }
}

# The scan ports, with their budgets at the edge, take the worst boundary paths, so the worst paths
# between registers are picked from the next ones. At most 64 scan paths cross each way.
proc register_ends {side pins} {
  set ends {}
  foreach end [find_timing_paths -path_delay $side -through $pins -group_path_count 200 -endpoint_path_count 1 \
      -sort_by_slack] {
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    if {[string first / [get_full_name $start]] > 0 && [string first / [get_full_name $finish]] > 0} {
      lappend ends [list [get_property $end slack] $start $finish]
    }
  }
  return $ends
}

foreach {check side} {setup max hold min} {
  foreach {way pins} [list in $tile_inputs out $tile_outputs] {
    set options [list -path_delay $side -through $pins]
    set report $out_dir/tile_${way}_$check.rpt
    report_checks {*}$options -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format summary > $report
    path_figure vcu_flat_${check}_tile_$way path {*}$options

    set ends [register_ends $side $pins]
    if {![llength $ends]} {
      figure vcu_flat_${check}_tile_${way}_registers path none ps "no path between registers"
      continue
    }
    set channel [open $report a]
    puts $channel "between registers"
    foreach end [lrange $ends 0 9] {
      lassign $end slack start finish
      puts $channel [format "%-70s %-70s %8.1f" [get_full_name $start] [get_full_name $finish] $slack]
    }
    puts $channel ""
    close $channel
    lassign [lindex $ends 0] slack start finish
    figure vcu_flat_${check}_tile_${way}_registers path [format %.1f $slack] ps \
      "from [get_full_name $start] to [get_full_name $finish]"

    report_checks {*}$options -group_path_count 3 -format full_clock_expanded -fields $fields -digits 1 >> $report
    report_checks {*}$options -from [get_cells -of_objects $start] -to $finish \
      -format full_clock_expanded -fields $fields -digits 1 >> $report
  }
}

# constrained endpoints and electrical checks
# both reports are empty when clean
proc report_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

proc line_count {text} {
  llength [regexp -all -inline -line {^.*\S.*$} $text]
}

check_setup -verbose > $out_dir/check_setup.rpt
set text [report_text $out_dir/check_setup.rpt]
set unconstrained 0
regexp {There (?:is|are) ([0-9]+) unconstrained endpoints?} $text -> unconstrained
figure vcu_flat_unconstrained count $unconstrained endpoints "see check_setup.rpt"
figure vcu_flat_check_setup count [line_count $text] lines "of check_setup.rpt"

report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
figure vcu_flat_electrical count [line_count [report_text $out_dir/electrical.rpt]] lines \
  "of electrical.rpt (slew, capacitance and fanout violators)"

report_clock_skew > $out_dir/clock_skew.rpt
report_clock_latency > $out_dir/clock_latency.rpt
stage reports

# clock arrivals at the port registers and tile boundaries
source [file join [file dirname [info script]] clock_arrivals.tcl]
stage arrivals

figure vcu_flat_run_time info [format %.0f [elapsed_run_time]] s
close $summary
file rename -force $out_dir/summary.txt.new $out_dir/summary.txt
