source flow/top/common.tcl
# Worst setup and hold slack at each SRAM's inputs, by pin group, on the finished top in one mode and one
# corner a session, with the flow's extracted parasitics. Its table goes into the run records.
foreach variable {SRAM_PINS_CORNER SRAM_PINS_MODE SRAM_PINS_TABLE} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "$variable is not set"
  }
}
set corner [string toupper $::env(SRAM_PINS_CORNER)]
set mode $::env(SRAM_PINS_MODE)
set table $::env(SRAM_PINS_TABLE)

set ::clock_tree_built 1
load_stage 11_finish [list $corner]
if {![file exists $result_dir/final.spef]} {
  error "$result_dir/final.spef is missing"
}
read_spef $result_dir/final.spef
# the port budgets' reference register is picked on the extracted clock arrivals, as in sign-off
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports $scan_enable_port]
}

set rows {}
set srams [get_cells -filter "ref_name == $sram_master" *]
if {[llength $srams] == 0} {
  error "no $sram_master in the layout"
}
foreach sram [lsort -dictionary [lmap cell $srams {get_full_name $cell}]] {
  set inputs [get_pins -of_objects [get_cells $sram] -filter "direction == input"]
  foreach group {addr_in wd_in we_in ce_in} {
    set pins {}
    foreach pin $inputs {
      if {[string match "${group}*" [get_property $pin lib_pin_name]]} {
        lappend pins $pin
      }
    }
    if {[llength $pins] == 0} {
      error "$sram has no pins ${group}*"
    }
    foreach {check side} {setup max hold min} {
      set paths [find_timing_paths -to $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      if {[llength $paths] == 0} {
        lappend rows [list $mode $corner $sram $group [llength $pins] $check none - -]
        continue
      }
      set path [lindex $paths 0]
      lappend rows [list $mode $corner $sram $group [llength $pins] $check [format %.1f [get_property $path slack]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}

set channel [open $table.new w]
puts $channel [join {mode corner sram pins count check slack_ps startpoint endpoint} \t]
foreach row $rows {
  puts $channel [join $row \t]
}
close $channel
file rename -force $table.new $table
