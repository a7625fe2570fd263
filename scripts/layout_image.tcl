set platform [file join $::env(FLOW_HOME) platforms asap7]
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach vt {L R SL} { read_lef [file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef] }

# macros of the level, such as the SRAM and the tile abstract
if {[info exists ::env(LAYOUT_MACRO_LEFS)]} {
  foreach lef $::env(LAYOUT_MACRO_LEFS) { read_lef $lef }
}
read_def $::env(LAYOUT_DEF)

set resolution 0.05
if {[info exists ::env(LAYOUT_RESOLUTION)]} {
  set resolution $::env(LAYOUT_RESOLUTION)
}

save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  $::env(LAYOUT_IMAGE)
