read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(TILE_LEF)
read_def $::env(RESULTS_DIR)/placed.def

# Cells are far below a pixel at this scale, so their density is drawn over the tiles and strips.
set hidden {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  lappend hidden -display_option [list Layers/[$layer getName] false]
}
save_image -width 900 {*}$hidden -display_option {{Heat Maps/Placement Density} true} \
  $::env(RESULTS_DIR)/placed.png
