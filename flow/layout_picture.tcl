# Picture of the placed layout

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram_256x128 fakeregfile_128x64 fakeram7_128x64 fakeram7_64x28} {
  read_lef $platform/lef/$memory.lef
}
read_def $::env(LAYOUT_DEF)

# Cells as outlines, memories and pins, without the supply grid and the
# taps, which keeps the picture small
save_image -width 900 \
  -display_option {Layers/* false} \
  -display_option {Layers/M4 true} \
  -display_option {Layers/M5 true} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $::env(LAYOUT_PICTURE)
