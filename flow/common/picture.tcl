read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(LAYOUT_DEF)

# rails and low vias hide the cells
save_image -width 800 \
  -display_option {Layers/M1 false} -display_option {Layers/V1 false} \
  -display_option {Layers/M2 false} -display_option {Layers/V2 false} \
  -display_option {Layers/M3 false} \
  $::env(LAYOUT_IMAGE)
