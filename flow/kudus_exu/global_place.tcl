source [file dirname [info script]]/open.tcl
open_top_stage $build/2_floorplan.odb
set block [ord::get_db_block]

# strips
# Dispatch steering, the mode registers and the reset synchronizer keep to the west strip, and the
# load registers to the north strip. The reset copies for the tiles stay free to sit by their tiles.
proc strip_region {block name box patterns} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  puts "$name: $count cells"
}
set die [$block getDieArea]
set tile_box [[$block findInst u_pipe4] getBBox]
strip_region $block west_strip [list [$die xMin] [$die yMin] [$tile_box xMin] [$die yMax]] \
  {u_steer.* u_config.* u_reset.u_sync.* u_reset.top_rst_n*}
strip_region $block north_strip [list [$tile_box xMin] [$tile_box yMax] [$die xMax] [$die yMax]] {u_load.*}

global_placement -timing_driven -skip_io -density $place_density

source [file dirname [info script]]/scan_stitch.tcl

write_db $build/3_1_global_place.odb
write_verilog $build/3_1_global_place.v
