# worst setup and hold slack from each input and to each output, none where nothing is timed
proc write_port_slacks {file} {
  set ports [concat [all_inputs -no_clocks] [all_outputs]]
  set rows {}
  foreach port $ports {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    set row [list $name $direction]
    foreach side {max min} {
      set worst none
      foreach path [find_timing_paths $option $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "none" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst ne "none"} {
        set worst [format %.3f $worst]
      }
      lappend row $worst
    }
    lappend rows $row
  }
  set channel [open $file.new w]
  puts $channel [join {port direction setup hold} \t]
  foreach row [lsort -dictionary -index 0 $rows] {
    puts $channel [join $row \t]
  }
  close $channel
  file rename -force $file.new $file
}
