proc fail {message} {
  puts stderr "cell_classes: $message"
  exit 1
}

foreach variable {CELL_CLASSES_LAYOUT CELL_CLASSES_REPORT CELL_CLASSES_CSV} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
}
set layout $::env(CELL_CLASSES_LAYOUT)
set power_table ""
if {[info exists ::env(CELL_CLASSES_POWER)]} {
  set power_table $::env(CELL_CLASSES_POWER)
}
set macro_lefs {}
if {[info exists ::env(CELL_CLASSES_MACRO_LEFS)]} {
  set macro_lefs $::env(CELL_CLASSES_MACRO_LEFS)
}
foreach file [list $layout $power_table {*}$macro_lefs] {
  if {$file ne "" && ![file readable $file]} {
    fail "cannot read $file"
  }
}

# layout
# A DEF needs the platform's LEFs and those of the macros. The database carries its own.
set start [clock milliseconds]
if {[file extension $layout] eq ".odb"} {
  if {[catch {read_db $layout} message]} {
    fail "cannot read $layout: $message"
  }
} else {
  if {![info exists ::env(FLOW_HOME)]} {
    fail "FLOW_HOME is not set"
  }
  set platform [file join $::env(FLOW_HOME) platforms asap7]
  read_lef [file join $platform lef asap7_tech_1x_201209.lef]
  foreach vt {L R SL} { read_lef [file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef] }
  foreach lef $macro_lefs { read_lef $lef }
  if {[catch {read_def $layout} message]} {
    fail "cannot read $layout: $message"
  }
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  fail "no design in $layout"
}
set microns [[ord::get_db_tech] getDbUnitsPerMicron]

# kinds of master
# Only the standard-cell library's own names are known here, so any other core master stops the run.
proc master_kind {master} {
  set name [$master getName]
  switch -- [$master getType] {
    BLOCK { return macro }
    CORE_SPACER - CORE_WELLTAP - CORE_ANTENNACELL { return physical }
    CORE - CORE_TIEHIGH - CORE_TIELOW {}
    default { return "" }
  }
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $name -> base]} {
    return ""
  }
  switch -regexp -- $base {
    {^(DECAP|FILLER|TAPCELL)} { return physical }
    {^ICG} { return gate }
    {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} { return register }
    {^HB[1-4]x} { return hold }
    {^BUF} { return buffer }
    {^(INV|CKINV)} { return inverter }
    default { return logic }
  }
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# instances
set instances {}
set excluded [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![info exists master_kinds($master_name)]} {
    set master_kinds($master_name) [master_kind $master]
    set master_areas($master_name) [expr {double([$master getWidth]) * [$master getHeight] / $microns / $microns}]
    set master_clocked($master_name) [expr {[$master findMTerm CLK] ne "NULL"}]
  }
  set kind $master_kinds($master_name)
  if {$kind eq ""} {
    fail "cannot class [plain_name $inst] of $master_name ([$master getType])"
  }
  if {$kind in {register gate} && !$master_clocked($master_name)} {
    fail "cannot class [plain_name $inst]: $master_name has no CLK pin"
  }
  set kinds($inst) $kind
  set masters($inst) $master_name
  if {$kind in {macro physical}} {
    switch -glob -- $master_name {
      DECAP* { set group decaps }
      FILLER* { set group fillers }
      TAPCELL* { set group taps }
      default { set group $master_name }
    }
    if {![dict exists $excluded $group]} {
      dict set excluded $group {0 0.0}
    }
    lassign [dict get $excluded $group] count area
    dict set excluded $group [list [incr count] [expr {$area + $master_areas($master_name)}]]
    continue
  }
  lappend instances $inst
}

# connections
# Every signal net gets its driver (a pin or an input port) and its loads. Ports stand as "port NAME".
set mterm_names [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set loads {}
  set drivers {}
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {![dict exists $mterm_names $mterm]} {
      dict set mterm_names $mterm [list [$mterm getName] [$mterm getIoType]]
    }
    lassign [dict get $mterm_names $mterm] pin direction
    set inst [$iterm getInst]
    if {$direction eq "OUTPUT"} {
      lappend drivers [list $inst $pin]
      set output($inst) $net
    } else {
      lappend loads [list $inst $pin]
      if {$kinds($inst) in {buffer inverter hold}} {
        set input($inst) $net
      }
    }
  }
  foreach bterm [$net getBTerms] {
    set port_nets($net) 1
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers [list port [$bterm getName]]
      set input_ports([$bterm getName]) $net
    } else {
      lappend loads [list port [$bterm getName]]
    }
  }
  if {[llength $drivers] > 1} {
    fail "net [$net getName] has [llength $drivers] drivers"
  }
  set driver($net) [lindex $drivers 0]
  set sinks($net) $loads
}
set nets [array names sinks]
set read_time [expr {([clock milliseconds] - $start) / 1000.0}]

# clock trees
# Each input port is followed through buffers, inverters and clock gates. A port whose tree reaches a
# register or clock gate is a clock.
proc trace_clock {net} {
  global sinks kinds output
  set result [dict create repeaters {} registers {} macros 0 others 0 levels 0]
  set stack [list [list $net 0 0]]
  while {[llength $stack]} {
    lassign [lindex $stack end] net depth gated
    set stack [lrange $stack 0 end-1]
    foreach load $sinks($net) {
      lassign $load inst pin
      if {$inst eq "port"} {
        dict incr result others
        continue
      }
      set kind $kinds($inst)
      if {$kind in {buffer inverter} && [info exists output($inst)]} {
        dict set result repeaters $inst [expr {$depth + 1}]
        lappend stack [list $output($inst) [expr {$depth + 1}] $gated]
      } elseif {$kind eq "gate" && $pin eq "CLK"} {
        dict set result registers $inst [list $gated $depth]
        if {[info exists output($inst)]} {
          lappend stack [list $output($inst) $depth 1]
        }
      } elseif {$kind eq "register" && $pin eq "CLK"} {
        dict set result registers $inst [list $gated $depth]
        dict set result levels [expr {max([dict get $result levels], $depth)}]
      } elseif {$kind eq "macro"} {
        dict incr result macros
      } else {
        dict incr result others
      }
    }
  }
  return $result
}

set clocks {}
foreach port [lsort [array names input_ports]] {
  set tree [trace_clock $input_ports($port)]
  if {[dict size [dict get $tree registers]] == 0} {
    continue
  }
  lappend clocks $port
  set clock_trees($port) $tree
  dict for {inst depth} [dict get $tree repeaters] {
    set clock_of($inst) $port
  }
  dict for {inst state} [dict get $tree registers] {
    set register_clock($inst) [list $port {*}$state]
  }
}
if {![llength $clocks]} {
  fail "no input port reaches a register clock pin"
}

# classes
set class_names {flops rebuffer clock port hold repair logic}
set class_titles {
  flops "flip-flops, latches, clock gates"
  rebuffer "repeaters (rebuffer*)"
  clock "clock tree buffers"
  port "port buffers"
  hold "hold cells (HB1-HB4)"
  repair "other repair buffers"
  logic "other logic"
}
# Hold cells that repair added later may stand between a port and its buffer, so both sides are followed
# through them.
proc port_buffer {inst} {
  global input output driver sinks kinds
  set net $input($inst)
  while 1 {
    lassign $driver($net) source
    if {$source eq "port"} {
      return 1
    }
    if {$source eq "" || $kinds($source) ne "hold" || ![info exists input($source)]} {
      break
    }
    set net $input($source)
  }
  if {![info exists output($inst)]} {
    return 0
  }
  set net $output($inst)
  while 1 {
    set loads $sinks($net)
    if {[lsearch -exact -index 0 $loads port] >= 0} {
      return 1
    }
    lassign [lindex $loads 0] next
    if {[llength $loads] != 1 || $kinds($next) ne "hold" || ![info exists output($next)]} {
      return 0
    }
    set net $output($next)
  }
}

# An inverter that is neither in a clock tree, a rebuffer repeater nor a port buffer counts as logic, since
# it carries the function's polarity. Only plain buffers are left for repair.
foreach inst $instances {
  set kind $kinds($inst)
  set name [plain_name $inst]
  set leaf [lindex [split $name .] end]
  if {$kind in {register gate}} {
    set class flops
  } elseif {$kind eq "hold"} {
    set class hold
  } elseif {[info exists clock_of($inst)]} {
    set class clock
  } elseif {$kind in {buffer inverter} && [string match rebuffer* $leaf]} {
    set class rebuffer
  } elseif {$kind in {buffer inverter} && [info exists input($inst)] && [port_buffer $inst]} {
    set class port
  } elseif {$kind eq "buffer"} {
    set class repair
  } else {
    set class logic
  }
  set classes($inst) $class
  set names($inst) $name
}

# power table
# Every own cell must have its row, with the same master, or the table belongs to another layout.
set power_fields {internal_w switching_w leakage_w total_w}
if {$power_table ne ""} {
  set channel [open $power_table]
  set header [gets $channel]
  if {$header ne [join [list instance cell {*}$power_fields] \t]} {
    fail "$power_table: unexpected header \"$header\""
  }
  set line_number 1
  while {[gets $channel line] >= 0} {
    incr line_number
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      fail "$power_table:$line_number: cannot parse \"$line\""
    }
    set power_rows([lindex $fields 0]) [lrange $fields 1 end]
  }
  close $channel
  foreach inst $instances {
    if {![info exists power_rows($names($inst))]} {
      fail "$power_table has no row for $names($inst)"
    }
    set row $power_rows($names($inst))
    if {[lindex $row 0] ne $masters($inst)} {
      fail "$power_table gives [lindex $row 0] for $names($inst), the layout $masters($inst)"
    }
    set powers($inst) [lrange $row 1 end]
  }
}
set with_power [expr {$power_table ne ""}]

proc power_of {inst {field 3}} {
  global powers
  if {![info exists powers($inst)]} {
    return 0.0
  }
  return [lindex $powers($inst) $field]
}

# tables, first column left-aligned
proc print_table {channel columns rows} {
  set widths [lmap column $columns {string length $column}]
  foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  set lines [list $columns [lmap width $widths {string repeat - $width}] {*}$rows]
  foreach row $lines {
    set cells {}
    foreach width $widths cell $row {
      lappend cells [format [expr {[llength $cells] ? "%${width}s" : "%-${width}s"}] $cell]
    }
    puts $channel [string trimright [join $cells "  "]]
  }
  puts $channel ""
}

proc group_figures {list} {
  global masters master_areas
  set area 0.0
  set power [lrepeat 4 0.0]
  foreach inst $list {
    set area [expr {$area + $master_areas($masters($inst))}]
    set power [lmap total $power field {0 1 2 3} {expr {$total + [power_of $inst $field]}}]
  }
  return [list [llength $list] $area {*}$power]
}

proc milliwatts {watts {digits 2}} {
  global with_power
  if {!$with_power} {
    return -
  }
  return [format %.${digits}f [expr {$watts * 1e3}]]
}

set members [dict create]
foreach class $class_names {
  dict set members $class {}
}
foreach inst $instances {
  dict lappend members $classes($inst) $inst
}

set report [open $::env(CELL_CLASSES_REPORT) w]
set design [$block getName]
puts $report "Cell classes of $design"
puts $report ""
puts $report "layout: $layout"
puts $report "power: [if {$with_power} { set power_table } else { string cat "none given" }]"
puts $report "clocks: [join $clocks {, }]"
puts $report ""

set rows {}
set csv_rows {}
foreach class [list {*}$class_names all] {
  set list [expr {$class eq "all" ? $instances : [dict get $members $class]}]
  lassign [group_figures $list] count area internal switching leakage total
  set title [expr {$class eq "all" ? "all own cells" : [dict get $class_titles $class]}]
  lappend rows [list $title $count [format %.1f $area] [milliwatts $total]]
  lappend csv_rows [join [list $design $class $count [format %.3f $area] \
    {*}[lmap watts [list $total $internal $switching $leakage] {
      if {$with_power} { milliwatts $watts 4 } else { string cat }
    }]] ,]
}
puts $report "Own cells by class"
print_table $report {class cells "area um2" "power mW"} $rows

set rows {}
dict for {group figures} $excluded {
  lassign $figures count area
  lappend rows [list $group $count [format %.1f $area]]
}
puts $report "Cells left out"
print_table $report {cells count "area um2"} [lsort -index 0 $rows]

set channel [open $::env(CELL_CLASSES_CSV) w]
puts $channel "design,class,cells,area_um2,power_mw,internal_mw,switching_mw,leakage_mw"
puts $channel [join $csv_rows \n]
close $channel

# clock gating by module and clock
proc module_of {name} {
  if {[string first . $name] < 0} {
    return "(top)"
  }
  return [lindex [split $name .] 0]
}

set gating [dict create]
foreach inst [dict get $members flops] {
  set module [module_of $names($inst)]
  if {[info exists register_clock($inst)]} {
    lassign $register_clock($inst) clock gated
    set state [expr {$gated ? "gated" : "ungated"}]
  } else {
    set clock none
    set state untraced
  }
  if {$kinds($inst) eq "gate"} {
    set state gates
  }
  foreach key [list [list $module $clock] [list all $clock] [list all all]] {
    dict update gating $key counts {
      dict incr counts $state
      if {$state ne "gates"} {
        dict incr counts registers
      }
    }
  }
}
set rows {}
foreach key [lsort -command {apply {{a b} {
  set order [expr {([lindex $a 0] eq "all") - ([lindex $b 0] eq "all")}]
  expr {$order ? $order : [string compare $a $b]}
}}} [dict keys $gating]] {
  set counts [dict get $gating $key]
  lappend rows [list {*}$key {*}[lmap state {registers ungated gated untraced gates} {
    expr {[dict exists $counts $state] ? [dict get $counts $state] : 0}
  }]]
}
puts $report "Clock gating by module and clock"
puts $report "Registers are flip-flops and latches. An ungated register reaches its clock port through buffers"
puts $report "and inverters alone, a gated one through a clock gate. Clock gates are counted on their own."
print_table $report {module clock registers ungated gated untraced "clock gates"} $rows

# clock trees
set quantities {
  registers "register clock pins"
  gates "clock gates"
  macros "macro clock pins"
  gated "gated register and gate pins"
  buffers "buffers and inverters"
  area "buffer area um2"
  levels "levels"
  buffer_power "buffer power mW"
  gate_power "clock gate power mW"
  tree_power "tree power mW"
  others "other loads"
}
set figures [dict create]
foreach clock $clocks {
  set tree $clock_trees($clock)
  set buffers [dict keys [dict get $tree repeaters]]
  set gate_cells {}
  set gated 0
  dict for {inst state} [dict get $tree registers] {
    if {$kinds($inst) eq "gate"} {
      lappend gate_cells $inst
    }
    incr gated [lindex $state 0]
  }
  set buffer_figures [group_figures $buffers]
  set buffer_power [lindex $buffer_figures 5]
  set gate_power [lindex [group_figures $gate_cells] 5]
  dict set figures $clock [dict create \
    registers [expr {[dict size [dict get $tree registers]] - [llength $gate_cells]}] \
    gates [llength $gate_cells] macros [dict get $tree macros] gated $gated buffers [llength $buffers] \
    area [format %.1f [lindex $buffer_figures 1]] levels [dict get $tree levels] \
    buffer_power [milliwatts $buffer_power] gate_power [milliwatts $gate_power] \
    tree_power [milliwatts [expr {$buffer_power + $gate_power}]] others [dict get $tree others]]
}
set rows {}
foreach {quantity title} $quantities {
  lappend rows [list $title {*}[lmap clock $clocks {dict get $figures $clock $quantity}]]
}
puts $report "Clock trees"
puts $report "Levels count the buffers and inverters from the port to the deepest register. The tree's power is"
puts $report "that of its buffers and clock gates. The registers' clock pin power is part of each register's"
puts $report "internal power in the instance table, which does not split it by pin, so it stays in the"
puts $report "flip-flop class."
print_table $report [list "" {*}$clocks] $rows

# repeater trees
# Each tree starts at a net not driven by a repeater and follows buffers, inverters and hold cells outside
# the clock tree to the final loads, which are classed by pin. Every repeater also keeps the kinds of
# load beyond it.
proc repeater {inst} {
  global kinds classes
  expr {$inst ne "port" && $kinds($inst) in {buffer inverter hold} && [info exists classes($inst)] \
    && $classes($inst) ne "clock"}
}

proc load_role {inst pin} {
  global kinds
  if {$inst eq "port"} {
    return port
  }
  switch -- $kinds($inst) {
    register - gate {
      switch -- $pin {
        CLK { return clock }
        SI { return scan_in }
        SE { return scan_enable }
        D - ENA { return data }
        default { return logic }
      }
    }
    macro { return macro }
    buffer - inverter - hold { return buffer }
    default { return logic }
  }
}

proc trace_repeaters {net} {
  global sinks output beyond
  set repeaters {}
  set roles [dict create]
  set levels 0
  set stack [list [list $net "" 0]]
  while {[llength $stack]} {
    lassign [lindex $stack end] net parent depth
    set stack [lrange $stack 0 end-1]
    set ends {}
    foreach load $sinks($net) {
      lassign $load inst pin
      if {[repeater $inst] && [info exists output($inst)]} {
        lappend repeaters [list $inst $parent]
        lappend stack [list $output($inst) $inst [expr {$depth + 1}]]
        set levels [expr {max($levels, $depth + 1)}]
      } else {
        set role [load_role $inst $pin]
        dict incr roles $role
        lappend ends $role
      }
    }
    if {$parent ne ""} {
      set beyond($parent) $ends
    }
  }

  # children come after their parents in the list
  foreach entry [lreverse $repeaters] {
    lassign $entry inst parent
    set beyond($inst) [lsort -unique $beyond($inst)]
    if {$parent ne ""} {
      lappend beyond($parent) {*}$beyond($inst)
    }
  }
  return [list [lmap entry $repeaters {lindex $entry 0}] $roles $levels]
}

set trees {}
foreach net $nets {
  lassign $driver($net) inst
  if {$inst ne "" && [repeater $inst]} {
    continue
  }
  lassign [trace_repeaters $net] repeaters roles
  if {[llength $repeaters]} {
    lappend trees [list $net $inst $repeaters $roles]
  }
}

# scan enable
set scan_enable ""
foreach port {scan_en scan_enable} {
  if {[info exists input_ports($port)]} {
    set scan_enable $port
  }
}
puts $report "Scan enable tree"
if {$scan_enable eq ""} {
  puts $report "The design has no scan enable port.\n"
} else {
  lassign [trace_repeaters $input_ports($scan_enable)] enable_repeaters enable_roles enable_levels
  foreach inst $enable_repeaters {
    set in_enable_tree($inst) 1
  }
  set last_level {}
  foreach inst $enable_repeaters {
    set count 0
    foreach load $sinks($output($inst)) {
      if {[load_role {*}$load] eq "scan_enable"} {
        incr count
      }
    }
    if {$count} {
      lappend last_level $count
    }
  }
  set last_level [lsort -integer $last_level]
  set pins [expr {[dict exists $enable_roles scan_enable] ? [dict get $enable_roles scan_enable] : 0}]
  set macro_pins [expr {[dict exists $enable_roles macro] ? [dict get $enable_roles macro] : 0}]
  set other_loads [expr {[tcl::mathop::+ 0 {*}[dict values $enable_roles]] - $pins - $macro_pins}]
  set enable_figures [group_figures $enable_repeaters]
  set rows [list \
    [list "buffers and inverters" [llength $enable_repeaters]] \
    [list "area um2" [format %.1f [lindex $enable_figures 1]]] \
    [list "power mW" [milliwatts [lindex $enable_figures 5]]] \
    [list "levels" $enable_levels] \
    [list "SE pins" $pins] \
    [list "macro pins" $macro_pins] \
    [list "other loads" $other_loads] \
    [list "SE pins per buffer" [format %.2f [expr {double($pins) / max(1, [llength $enable_repeaters])}]]] \
    [list "buffers driving SE pins" [llength $last_level]] \
    [list "SE pins per driving buffer, median" [lindex $last_level [expr {[llength $last_level] / 2}]]] \
    [list "SE pins per driving buffer, max" [lindex $last_level end]]]
  print_table $report [list "" $scan_enable] $rows

  set sizes [dict create]
  foreach inst $enable_repeaters {
    dict incr sizes [regsub {_ASAP7_75t_.*$} $masters($inst) {}]
  }
  set rows {}
  dict for {size count} $sizes {
    lappend rows [list $size $count]
  }
  print_table $report {"scan enable buffer" cells} [lsort -index 0 -dictionary $rows]
}

# rebuffer repeaters by their tree's loads
set groups {
  scan_only "scan inputs only"
  scan_data "scan inputs and data pins"
  scan_logic "scan inputs and other loads"
  scan_enable "scan enable tree"
  input_port "from input ports"
  output_port "to output ports"
  logic "logic nets"
}
set repeater_groups [dict create]
foreach tree $trees {
  lassign $tree net inst repeaters roles
  set rebuffers [lmap repeater $repeaters {expr {$classes($repeater) eq "rebuffer" ? $repeater : [continue]}}]
  if {![llength $rebuffers]} {
    continue
  }
  set others [dict keys [dict remove $roles scan_in]]
  if {$scan_enable ne "" && [info exists in_enable_tree([lindex $rebuffers 0])]} {
    set group scan_enable
  } elseif {[dict exists $roles scan_in]} {
    if {![llength $others]} {
      set group scan_only
    } elseif {$others eq "data"} {
      set group scan_data
    } else {
      set group scan_logic
    }
  } elseif {$inst eq "port"} {
    set group input_port
  } elseif {[dict exists $roles port]} {
    set group output_port
  } else {
    set group logic
  }
  dict lappend repeater_groups $group $rebuffers
}
set rows {}
foreach {group title} $groups {
  set lists [expr {[dict exists $repeater_groups $group] ? [dict get $repeater_groups $group] : {}}]
  set group_figures [group_figures [concat {*}$lists]]
  lappend rows [list $title [lindex $group_figures 0] [llength $lists] [format %.1f [lindex $group_figures 1]] \
    [milliwatts [lindex $group_figures 5]]]
}
puts $report "Repeaters (rebuffer*) by the final loads of their net"
puts $report "A net is followed from its driver through every buffer, inverter and hold cell to the loads beyond."
print_table $report {"net reaches" repeaters nets "area um2" "power mW"} $rows

set groups {
  scan_in "scan inputs"
  data "data pins"
  logic "logic"
  macro "macro pins"
  port "output ports"
  mixed "more than one kind"
}
set beyond_groups [dict create]
foreach inst [dict get $members rebuffer] {
  if {[info exists in_enable_tree($inst)] || ![info exists beyond($inst)]} {
    continue
  }
  set ends $beyond($inst)
  if {"scan_in" in $ends} {
    set group scan_in
  } elseif {[llength $ends] == 1 && $ends in {data logic macro port}} {
    set group $ends
  } else {
    set group mixed
  }
  dict lappend beyond_groups $group $inst
}
set rows {}
foreach {group title} $groups {
  set group_figures [group_figures [expr {[dict exists $beyond_groups $group] ? [dict get $beyond_groups $group] : {}}]]
  lappend rows [list $title [lindex $group_figures 0] [format %.1f [lindex $group_figures 1]] \
    [milliwatts [lindex $group_figures 5]]]
}
puts $report "Repeaters (rebuffer*) outside the scan enable tree, by the loads beyond each repeater"
print_table $report {"loads beyond" repeaters "area um2" "power mW"} $rows

# hold chains
# A chain is a run of hold cells that drive one another. It is classed by the loads beyond its last cells,
# a scan input first, then a register's other inputs, then buffers alone.
set chain_groups [dict create]
foreach inst [dict get $members hold] {
  if {![info exists input($inst)]} {
    fail "hold cell $names($inst) has no input net"
  }
  lassign $driver($input($inst)) source
  if {$source ne "" && $source ne "port" && $kinds($source) eq "hold"} {
    continue
  }
  set cells {}
  set ends {}
  set stack [list $inst]
  while {[llength $stack]} {
    set cell [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    lappend cells $cell
    if {![info exists output($cell)]} {
      continue
    }
    foreach load $sinks($output($cell)) {
      lassign $load target pin
      if {$target ne "port" && $kinds($target) eq "hold"} {
        lappend stack $target
      } else {
        lappend ends [load_role $target $pin]
      }
    }
  }
  set ends [lsort -unique $ends]
  if {"scan_in" in $ends} {
    set group scan_in
  } elseif {"data" in $ends || "scan_enable" in $ends} {
    set group data
  } elseif {$ends eq "buffer"} {
    set group buffer
  } elseif {"logic" in $ends} {
    set group logic
  } else {
    set group other
  }
  dict update chain_groups $group counts {
    dict incr counts chains
    dict lappend counts members {*}$cells
  }
}
set rows {}
foreach {group title} {
  scan_in "scan inputs" data "D, SE and enable pins" buffer "buffers and inverters alone" logic "other logic"
  other "macro pins and ports"
} {
  set members_of [expr {[dict exists $chain_groups $group] ? [dict get $chain_groups $group members] : {}}]
  set chains [expr {[dict exists $chain_groups $group] ? [dict get $chain_groups $group chains] : 0}]
  set group_figures [group_figures $members_of]
  lappend rows [list $title [lindex $group_figures 0] $chains [format %.1f [lindex $group_figures 1]] \
    [milliwatts [lindex $group_figures 5]]]
}
puts $report "Hold cells by the loads at the end of their chain"
print_table $report {"chain ends at" cells chains "area um2" "power mW"} $rows

close $report
puts [format "cell_classes: %s, %d own cells, layout read in %.1f s, %.1f s in all" $design [llength $instances] \
  $read_time [expr {([clock milliseconds] - $start) / 1000.0}]]
