# Routed layout picture, signal layers up to M6, without the upper grid
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_32x46.lef
read_def $::env(PICTURE_DEF)

save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Layers/M7 false} -display_option {Layers/V7 false} \
  -display_option {Layers/M8 false} -display_option {Layers/V8 false} \
  -display_option {Layers/M9 false} \
  $::env(PICTURE_PNG)
