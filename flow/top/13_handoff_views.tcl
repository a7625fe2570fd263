source flow/top/common.tcl
source scripts/handoff_spef.tcl

set corner [string toupper $::env(HANDOFF_CORNER)]
set mode $::env(SIGNOFF_MODE)
if {$corner ni {SS TT FF} || $mode ni {func shift}} {
  error "no hand-off view for mode $mode at corner $corner"
}
set view vcu_${mode}_[string tolower $corner]

read_timing_views [list $corner]
read_db $result_dir/11_finish.odb
read_signoff_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
unset scan_out_reserve

# The views are written without the input driver, which the model would count into every arc, so the
# command is set aside while the mode's constraints are read.
rename set_driving_cell driving_cell_aside
proc set_driving_cell {args} {}
read_sdc constraints/vcu_$mode.sdc
rename set_driving_cell {}
rename driving_cell_aside set_driving_cell
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

set view_file [file join $::env(HANDOFF_DIR) $view.lib]
write_timing_model -library_name $view -cell_name vcu $view_file

# Input paths whose bound ignores clock latency: in func mode every crossing between clk and apb_clk (the "apb
# crossings" of the constraints, by set_max_delay -ignore_clock_latency), and in both modes apb_rst_n into clk.
# A view's setup arc counts from the block's clock pin, so the model takes the clock latency at the capturing
# register off the data delay, and such an arc reads that much more slack than the bound does (apb_rst_n 482 ps at
# SS, scan_in[2] 114 ps, in release 1.1's first views). Each such arc is raised, row by row, by the latest clock
# arrival at any register of that clock that the input reaches, at the clock slew of the row and with the mode's
# derates, so that it is at least the data delay and setup time that the bound limits.
set apb_inputs {apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}
set clk_inputs {rst_n vtx_wr_* ray_* srv_rd_* tex_* scan_*}
set latency_free [dict create func [list clk $apb_inputs apb_clk $clk_inputs] shift {clk apb_rst_n}]

# endpoints that a port reaches, by OpenROAD's all_fanout, or by the hook fanout_endpoints where a tool names it
# otherwise
proc port_endpoints {port} {
  if {[info commands hook_fanout_endpoints] eq "" && [info exists ::env(TOP_HOOKS)] && $::env(TOP_HOOKS) ne ""} {
    uplevel #0 [list source $::env(TOP_HOOKS)]
  }
  if {[info commands hook_fanout_endpoints] ne ""} {
    return [hook_fanout_endpoints $port]
  }
  return [all_fanout -from $port -endpoints_only -flat]
}

# register clock pins of a clock that each input reaches, as a dict of port and pins
proc reached_clock_pins {clock patterns} {
  set clock_pins [dict create]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
  }
  set reached [dict create]
  foreach port [get_ports -filter "direction == input" $patterns] {
    set found {}
    foreach end [port_endpoints $port] {
      set cell [get_full_name [get_cells -of_objects $end]]
      if {[dict exists $clock_pins $cell]} {
        lappend found [dict get $clock_pins $cell]
      }
    }
    if {$found ne {}} {
      dict set reached [get_name $port] [lsort -unique $found]
    }
  }
  return $reached
}

# index_1 of a table template in the view's text
proc template_index {text template} {
  set pattern "lu_table_template\\($template\\) .\\s*variable_1 : related_pin_transition;\\s*variable_2 : \\w+;\\s*index_1\\(\"(\[^\"\]*)\"\\);"
  if {![regexp $pattern $text -> index]} {
    error "the view's template $template has no related_pin_transition index"
  }
  return [split $index ,]
}

# The view's setup tables, as a list of line number, port, related clock and template, read from its lines.
proc setup_tables {lines} {
  set tables {}
  set port ""
  set in_timing 0
  set number -1
  foreach line $lines {
    incr number
    if {[regexp {^\s*(?:pin|bus)\("?([^")]+)"?\) \{} $line -> name]} {
      set port $name
    } elseif {$port ne "" && [regexp {^(\s*)timing\(\) \{} $line -> indent]} {
      set in_timing 1
      set related ""
      set kind ""
    } elseif {$in_timing && [regexp {related_pin : "([^"]+)";} $line -> name]} {
      set related $name
    } elseif {$in_timing && [regexp {timing_type : (\w+);} $line -> name]} {
      set kind $name
    } elseif {$in_timing && $kind eq "setup_rising"
              && [regexp {^\s*(?:rise|fall)_constraint\((\w+)\) \{} $line -> template]} {
      lappend tables [list $number $port $related $template]
    } elseif {$in_timing && [string trimright $line] eq "$indent\}"} {
      set in_timing 0
    }
  }
  return $tables
}

proc raise_latency_free_arcs {file mode} {
  global latency_free
  set handle [open $file r]
  set text [read $handle]
  close $handle
  set lines [split $text "\n"]
  set tables [setup_tables $lines]

  # the tables to raise, and the latest clock arrival for each clock slew that they index
  set raised 0
  set arrivals [dict create]
  foreach {clock patterns} [dict get $latency_free $mode] {
    set reached [reached_clock_pins $clock $patterns]
    foreach port [dict keys $reached] {
      set found [lsearch -all -inline -exact -index 1 [lsearch -all -inline -exact -index 2 $tables $clock] $port]
      if {[llength $found] != 2} {
        error "$file: $port reaches clk registers of $clock but has [llength $found] setup tables to it, not 2"
      }
      foreach table $found {
        set slews [template_index $text [lindex $table 3]]
        set adds {}
        foreach slew $slews {
          if {![dict exists $arrivals $clock $slew]} {
            set_input_transition $slew [get_ports $clock]
            set latest [dict create]
            foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
              dict set latest [get_full_name $pin] [get_property $pin arrival_max_rise]
            }
            dict set arrivals $clock $slew $latest
          }
          set worst {}
          foreach pin [dict get $reached $port] {
            set arrival [dict get $arrivals $clock $slew [get_full_name $pin]]
            if {$worst eq {} || $arrival > $worst} {
              set worst $arrival
            }
          }
          lappend adds $worst
        }
        # the table's rows follow its opening line, one quoted row a line
        set number [expr {[lindex $table 0] + 1}]
        foreach add $adds {
          set line [lindex $lines $number]
          if {![regexp {^(\s*(?:values\()?)"([^"]*)"(.*)$} $line -> head numbers tail]} {
            error "$file: unexpected row of $port to $clock: $line"
          }
          lset lines $number "$head\"[join [lmap value [split $numbers ,] {format %.2f [expr {$value + $add}]}] ,]\"$tail"
          incr number
        }
        if {![string match "*);*" $tail]} {
          error "$file: $port to $clock has more rows than its template"
        }
        incr raised
      }
      puts "view: setup arcs of $port to $clock raised by [format %.1f [lindex $adds 0]] to [format %.1f [lindex $adds end]] ps"
    }
  }
  if {$raised == 0} {
    error "$file: no input reaches a register over a bound that ignores clock latency"
  }
  set handle [open $file w]
  puts -nonewline $handle [join $lines "\n"]
  close $handle
}

raise_latency_free_arcs $view_file $mode
if {[info exists ::env(HANDOFF_LEF)] && $::env(HANDOFF_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
