source [file dirname [info script]]/open.tcl

read_verilog $build/1_synth.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl

# outline from the tile
# Tiles sit on a 0.432 um grid in x, common to the sites and the M3 and M5 tracks, so that every
# inner edge pin lands on a top track. The south row sits on a 2.16 um grid in y, common to the rows
# and the M4 tracks, and the north row on the rows, moved onto the M4 tracks below. Channels are
# rounded down to stay within 12 um.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile [[ord::get_db] findMaster exu_pipe]
set tile_width [expr {[$tile getWidth] / double($dbu)}]
set tile_height [expr {[$tile getHeight] / double($dbu)}]
proc grid_floor {value step} { expr {floor($value / $step + 1e-6) * $step} }
proc grid_ceil {value step} { expr {ceil($value / $step - 1e-6) * $step} }

set west [grid_ceil $west_strip $x_grid]
set south [grid_ceil $south_strip $y_grid]
set x_step [grid_floor [expr {$tile_width + $channel}] $x_grid]
set y_step [grid_floor [expr {$tile_height + $channel}] $row_grid]
set die_width [expr {$west + 3 * $x_step + $tile_width}]
set die_height [grid_ceil [expr {$south + $y_step + $tile_height + $north_strip}] $row_grid]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7

set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_offset [lindex [$m4_grid getGridY] 0]
set m4_pitch [expr {[lindex [$m4_grid getGridY] 1] - $m4_offset}]

# tiles
# Pipes 0 to 3 run west to east in the south row. The north row is mirrored about the x axis, so
# that both rows face the centre channel with their inner edges.
for {set pipe 0} {$pipe < 8} {incr pipe} {
  set column [expr {$pipe % 4}]
  set x [expr {$west + $column * $x_step}]
  if {$pipe < 4} {
    set y $south
    set orientation R0
  } else {
    set y [expr {$south + $y_step}]
    set orientation MX
    # Mirrored, the tile's M4 tracks land on the top's only at every 48 nm step of a 16 nm phase,
    # so the row moves down to the next such height to keep the west edge pins on track.
    set y_dbu [expr {round($y * $dbu)}]
    set y_dbu [expr {$y_dbu - ($y_dbu + [$tile getHeight] - 2 * $m4_offset) % $m4_pitch}]
    set y [expr {$y_dbu / double($dbu)}]
  }
  place_macro -macro_name u_pipe$pipe -location [list $x $y] -orientation $orientation -exact
  set inst [$block findInst u_pipe$pipe]
  lassign [$inst getLocation] placed_x placed_y
  if {abs($placed_x - round($x * $dbu)) > 0 || abs($placed_y - round($y * $dbu)) > 0} {
    error "floorplan: u_pipe$pipe was moved off its grid position to $placed_x $placed_y"
  }
  $inst setPlacementStatus FIRM
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts [format "tile %s %s at %.3f %.3f to %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
puts [format "die %.3f x %.3f um, tile %.3f x %.3f um, channels %.3f (x) %.3f (y)" \
  $die_width $die_height $tile_width $tile_height \
  [expr {$x_step - $tile_width}] [expr {$y_step - $tile_height}]]

# The tiles' west edge pins sit on M4 next to the tiles' own V4 cuts, which their abstracts do not
# show. An M5 blockage along each west edge keeps the top's V4 cuts out of the tile, so the router
# reaches those pins on M4 from the west strip or the channel.
set m5 [[[ord::get_db] getTech] findLayer M5]
set edge_dbu [expr {round($west_pin_keepout * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] [expr {[$box xMin] + $edge_dbu}] [$box yMax]
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $tile_halo -halo_width_y $tile_halo

# scan flops
source $::env(FLOW_DIR)/common/scan_swap.tcl

write_db $build/2_1_floorplan.odb
