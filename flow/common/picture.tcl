# ============================================================================
# picture.tcl : placement picture of a level from its DEF
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
foreach lef [split [string trim $::env(VIEW_LEFS)]] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

save_image -width 480 \
  -display_option {Layers/* false} \
  -display_option {Rows/* false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $::env(PICTURE)
