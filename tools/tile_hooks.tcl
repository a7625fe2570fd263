proc hook_settings {} {
  set_extraction_rules_file [file join $::platform rcx_patterns.rules]

  # The tile is sized at 62% after repair, so area may buy back the few
  # picoseconds that the multiply trees miss by at placement.
  set_opt_config -area_per_period 10
}
