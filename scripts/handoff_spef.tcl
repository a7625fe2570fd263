# Sign-off sets the timer's path divider to the one the SPEF header names before reading it. A timer that
# cannot set it reads only files divided by /, and any other divider stops the session.
proc read_signoff_spef {file} {
  set channel [open $file]
  set divider ""
  while {$divider eq "" && [gets $channel line] >= 0} {
    if {[regexp {^\*NAME_MAP|^\*PORTS|^\*D_NET} $line]} {
      break
    }
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
  }
  close $channel
  if {$divider eq ""} {
    error "$file has no *DIVIDER in its header"
  }
  if {[info commands sta::set_path_divider] ne ""} {
    sta::set_path_divider $divider
    read_spef $file
    sta::set_path_divider /
  } elseif {$divider eq "/"} {
    read_spef $file
  } else {
    error "$file divides its paths with $divider, which this timer cannot read"
  }
}
