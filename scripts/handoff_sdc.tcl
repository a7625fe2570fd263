namespace eval handoff_sdc {
  variable commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_propagated_clock set_clock_groups set_clock_sense set_sense set_timing_derate set_driving_cell set_drive
    set_input_transition set_load set_fanout_load set_case_analysis set_logic_zero set_logic_one set_logic_dc
    set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
    set_disable_timing set_max_transition set_max_capacitance set_max_fanout set_min_pulse_width
    set_clock_gating_check set_max_time_borrow group_path set_ideal_network set_ideal_latency
    set_ideal_transition set_data_check set_units
  }
  # plain Tcl that the constraints may hold besides the commands above
  variable tcl_words {set unset if source}
  variable helper /opt/signoff/sdc.tcl
  variable calls {}
  variable file ""
}

# Reads the constraints at the top level, as sign-off does, and keeps each call that the file itself
# makes, with its line, its text and its evaluated arguments. The wrappers hand over by tailcall, because
# the timer reads the caller's frames to place an exception in its file.
proc read_handoff_constraints {sdc_file} {
  set handoff_sdc::file [file normalize $sdc_file]
  set handoff_sdc::calls {}
  set wrapped {}
  foreach command $handoff_sdc::commands {
    if {[info commands ::$command] eq ""} {
      continue
    }
    rename ::$command ::handoff_sdc::original_$command
    proc ::$command {args} [format {
      set frame [info frame -1]
      if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] eq $handoff_sdc::file} {
        lappend handoff_sdc::calls [list %1$s [dict get $frame line] [dict get $frame cmd] $args]
      }
      tailcall ::handoff_sdc::original_%1$s {*}$args
    } $command]
    lappend wrapped $command
  }
  set failed [catch {uplevel #0 [list source $sdc_file]} message options]
  foreach command $wrapped {
    rename ::$command {}
    rename ::handoff_sdc::original_$command ::$command
  }
  if {$failed} {
    return -options $options $message
  }
}

# statements and comment lines of a Tcl file: {kind first_line last_line text}
proc handoff_sdc::statements {text} {
  set items {}
  set pending ""
  set number 0
  foreach line [split $text \n] {
    incr number
    if {$pending eq ""} {
      set trimmed [string trim $line]
      if {$trimmed eq ""} {
        lappend items [list blank $number $number ""]
        continue
      }
      if {[string index $trimmed 0] eq "#"} {
        lappend items [list comment $number $number $trimmed]
        continue
      }
      set start $number
      set pending $line
    } else {
      append pending \n $line
    }
    if {[info complete $pending\n]} {
      lappend items [list statement $start $number [string trim $pending]]
      set pending ""
    }
  }
  if {$pending ne ""} {
    error "[file tail $handoff_sdc::file]: statement from line $start is not complete"
  }
  return $items
}

# Every command that the generator cannot carry stops it, whether or not its branch ran in this mode.
# Within a branch the line is that of its if.
proc handoff_sdc::check_words {items {branch_line ""}} {
  variable commands
  variable tcl_words
  variable helper
  foreach item $items {
    lassign $item kind first last text
    if {$kind ne "statement"} {
      continue
    }
    set line [expr {$branch_line eq "" ? $first : $branch_line}]
    set where "[file tail $handoff_sdc::file] line $line"
    set word [lindex [regexp -inline {^\S+} $text] 0]
    if {$word ni $commands && $word ni $tcl_words} {
      error "$where: $word can't be carried into the hand-off"
    }
    if {$word eq "source" && [lindex $text end] ne $helper} {
      error "$where: only $helper may be sourced"
    }
    if {$word eq "if"} {
      # the bodies are every other word from the third on, with elseif conditions between them
      set words [lrange $text 1 end]
      while {[llength $words]} {
        set words [lassign $words head]
        if {$head in {then elseif}} {
          continue
        }
        if {$head eq "else"} {
          set words [lassign $words body]
          check_words [statements $body] $line
          continue
        }
        set words [lassign $words body]
        if {$body eq "then"} {
          set words [lassign $words body]
        }
        check_words [statements $body] $line
      }
    }
  }
}

# the definition of each variable set at the top level, as written: {name {line text} ...}
proc handoff_sdc::definitions {items} {
  set found {}
  foreach item $items {
    lassign $item kind first last text
    if {$kind eq "statement" && [regexp {^set\s+(\w+)\s+(.+)$} $text -> name value]} {
      dict lappend found $name [list $first $value]
    }
  }
  return $found
}

proc handoff_sdc::substitute {text line definitions} {
  while {[regexp -indices {\$\{?(\w+)\}?} $text whole range]} {
    set name [string range $text {*}$range]
    set value ""
    if {[dict exists $definitions $name]} {
      foreach definition [dict get $definitions $name] {
        if {[lindex $definition 0] < $line} {
          set value [lindex $definition 1]
        }
      }
    }
    if {$value eq "" || [string match {\{\*\}*} [string range $text [lindex $whole 0]-3 end]]} {
      error "[file tail $handoff_sdc::file] line $line: \$$name can't be resolved"
    }
    set text [string replace $text {*}$whole $value]
  }
  return $text
}

# Ports by name, a whole bus as NAME[*], in the order given.
proc handoff_sdc::port_names {ports} {
  set names {}
  set buses {}
  foreach port $ports {
    set name [get_full_name $port]
    if {[regexp {^(.+)\[\d+\]$} $name -> bus]} {
      dict lappend buses $bus $name
      lappend names [list $bus $name]
    } else {
      lappend names [list "" $name]
    }
  }
  set words {}
  foreach entry $names {
    lassign $entry bus name
    if {$bus ne "" && [llength [dict get $buses $bus]] == [llength [get_ports -quiet "$bus\[*\]"]]} {
      set name "$bus\[*\]"
    }
    if {$name ni $words} {
      lappend words $name
    }
  }
  if {[llength $words] == 1 && [string is wordchar [lindex $words 0]]} {
    return "\[get_ports [lindex $words 0]\]"
  }
  return "\[get_ports {[join $words]}\]"
}

proc handoff_sdc::arrival {pin side} {
  expr {[get_property $pin arrival_${side}_rise]}
}

# A port delay against a reference register becomes the budget plus that register's clock arrival,
# late for -max and early for -min, which is how sign-off counts it at inputs and outputs alike.
proc handoff_sdc::port_delay {command arguments references} {
  upvar $references reference_pins
  set clock ""
  set reference ""
  set flags {}
  set values {}
  while {[llength $arguments]} {
    set arguments [lassign $arguments word]
    switch -- $word {
      -clock {
        set arguments [lassign $arguments clock]
        set clock [get_name [get_clocks $clock]]
      }
      -reference_pin {
        set arguments [lassign $arguments reference]
      }
      -max - -min - -rise - -fall - -add_delay - -clock_fall - -network_latency_included -
      -source_latency_included {
        lappend flags $word
      }
      default {
        if {[string index $word 0] eq "-" && ![string is double -strict $word]} {
          error "$command: option $word can't be carried into the hand-off"
        }
        lappend values $word
      }
    }
  }
  lassign $values budget ports
  if {[llength $values] != 2} {
    error "$command: expected a delay and ports, not $values"
  }
  set sides {}
  foreach side {max min} {
    if {"-$side" in $flags} {
      lappend sides $side
    }
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  set port_text [port_names $ports]
  set words {}
  if {$clock ne ""} {
    lappend words -clock $clock
  }
  foreach flag $flags {
    if {$flag ni {-max -min}} {
      lappend words $flag
    }
  }
  set lines {}
  foreach side $sides {
    if {$reference eq ""} {
      lappend lines "$command [join $words] -$side $budget $port_text"
      continue
    }
    set arrival [format %.1f [arrival $reference $side]]
    dict set reference_pins $clock $reference
    set sign [expr {$command eq "set_input_delay" ? "+" : "-"}]
    lappend lines "$command [join $words] -$side \[expr {$budget $sign $arrival}\] $port_text"
  }
  return $lines
}

# Writes the constraints read last as one file that sources nothing: commands as written, variables
# replaced by their definitions, and port delays resolved against the layout's clock arrivals.
proc write_handoff_sdc {out_file title} {
  set channel [open $handoff_sdc::file]
  set items [handoff_sdc::statements [read $channel]]
  close $channel
  handoff_sdc::check_words $items
  set definitions [handoff_sdc::definitions $items]

  # Port delays come first, so that the reference labels know their registers. The clocks are
  # propagated behind the last of them, as sign-off times the built tree.
  set lines_of {}
  set reference_pins {}
  set last_clock [lindex [lsearch -all -index 0 $handoff_sdc::calls create_clock] end]
  set index 0
  foreach call $handoff_sdc::calls {
    lassign $call command line text arguments
    if {$command in {set_input_delay set_output_delay}} {
      set lines [handoff_sdc::port_delay $command $arguments reference_pins]
    } else {
      set lines [list [handoff_sdc::substitute $text $line $definitions]]
    }
    if {$index == $last_clock} {
      lappend lines "set_propagated_clock \[all_clocks\]"
    }
    dict lappend lines_of $line {*}$lines
    incr index
  }

  # Paragraphs follow the constraints. A leading comment is kept where the paragraph carries anything,
  # and another comment only above a carried command.
  set out [list $title]
  set paragraph {}
  set carried 0
  set pending {}
  set leading 1
  lappend items {blank 0 0 ""}
  foreach item $items {
    lassign $item kind first last text
    switch $kind {
      blank {
        if {$carried} {
          if {[llength $out] > 1} {
            lappend out ""
          }
          lappend out {*}$paragraph
        }
        set paragraph {}
        set carried 0
        set pending {}
        set leading 1
      }
      comment {
        lappend pending $text
      }
      statement {
        set lines {}
        dict for {line carried_lines} $lines_of {
          if {$line >= $first && $line <= $last} {
            lappend lines {*}$carried_lines
          }
        }
        if {[regexp {\[at_mean_arrival\s+(\S+)\]} $text -> clock]} {
          set clock [get_name [get_clocks $clock]]
          if {[dict exists $reference_pins $clock]} {
            set pin [dict get $reference_pins $clock]
            lappend lines [format "# %s budgets count from %s (arrival %.1f ps early, %.1f ps late)" $clock \
              [get_full_name $pin] [handoff_sdc::arrival $pin min] [handoff_sdc::arrival $pin max]]
          }
        }
        if {[llength $lines]} {
          lappend paragraph {*}$pending {*}$lines
          set carried 1
        } elseif {$leading} {
          lappend paragraph {*}$pending
        }
        set pending {}
        set leading 0
      }
    }
  }

  set channel [open $out_file.new w]
  puts $channel [join $out \n]
  close $channel
  file rename -force $out_file.new $out_file
}
