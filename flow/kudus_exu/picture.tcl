read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(TILE_LEF)
read_def $::env(LAYOUT_DEF)

# Cells are far below a pixel at this scale. The placed view draws their density over the tiles
# and strips, and the routed view the top's own signal layers, M4 to M7.
set options {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  set name [$layer getName]
  if {$::env(LAYOUT_VIEW) eq "routed" && $name in {M4 M5 M6 M7}} continue
  lappend options -display_option [list Layers/$name false]
}
if {$::env(LAYOUT_VIEW) eq "placed"} {
  lappend options -display_option {{Heat Maps/Placement Density} true}
}
save_image -width 900 {*}$options $::env(LAYOUT_IMAGE)
