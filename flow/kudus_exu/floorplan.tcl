source [file dirname [info script]]/open.tcl

read_verilog $build/1_synth.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl

# outline from the tile
# Tiles sit on a 0.432 um grid in x, common to the sites and the M3 and M5 tracks, and on a 2.16 um
# grid in y, common to the rows and the M4 tracks, so that every tile pin lands on a top track.
# Channels are rounded down to stay within 12 um.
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
set y_step [grid_floor [expr {$tile_height + $channel}] $y_grid]
set die_width [expr {$west + 3 * $x_step + $tile_width}]
set die_height [grid_ceil [expr {$south + $y_step + $tile_height + $north_strip}] $row_grid]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7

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
  }
  place_macro -macro_name u_pipe$pipe -location [list $x $y] -orientation $orientation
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

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $tile_halo -halo_width_y $tile_halo

# pins
# North and south pins sit on M7 alone, because their wires cross the tiles straight to the inner edges.
proc port_bits {pattern} {
  lsort -dictionary [lmap term [get_ports $pattern] { get_full_name $term }]
}
proc pipe_bits {pattern pipe width} {
  lmap bit [lsearch -all -inline -regexp [port_bits $pattern] {\[\d+\]$}] {
    regexp {\[(\d+)\]$} $bit -> index
    if {$index / $width != $pipe} continue
    set bit
  }
}

# west edge: pipes 0 to 3 face the south half, 4 to 7 and the load reports the north half
set centre [expr {$die_height / 2}]
set middle_low [expr {$centre - $dispatch_band / 2}]
set middle_high [expr {$centre + $dispatch_band / 2}]
set south_reports {}
set north_reports {}
for {set index 0} {$index < 11} {incr index} {
  set bits [concat [pipe_bits {disp_wake_valid[*]} $index 1] [pipe_bits {disp_wake_spec[*]} $index 1] \
    [pipe_bits {disp_wake_tag[*]} $index 8] [pipe_bits {disp_done_valid[*]} $index 1] \
    [pipe_bits {disp_done_tag[*]} $index 8]]
  if {$index < 8} { lappend bits {*}[pipe_bits {disp_credit[*]} $index 1] }
  if {$index < 4} { lappend south_reports {*}$bits } else { lappend north_reports {*}$bits }
}
set_io_pin_constraint -pin_names $south_reports -region left:$south-$middle_low
set_io_pin_constraint -pin_names $north_reports -region left:$middle_high-[expr {$die_height - $north_strip}]
set_io_pin_constraint -pin_names [concat [port_bits {disp_valid[*]}] [port_bits {disp_uop[*]}] \
  [port_bits {scan_in[*]}] [port_bits {scan_out[*]}] [port_bits {clk scan_clk test_mode scan_en rst_n}]] \
  -region left:$middle_low-$middle_high

# south edge: each column carries the register file ports of its south and north pipe
for {set pipe 0} {$pipe < 8} {incr pipe} {
  set column [expr {$pipe % 4}]
  set x [expr {$west + $column * $x_step}]
  set bits [concat [pipe_bits {rf_rd_valid[*]} [expr {2 * $pipe}] 1] \
    [pipe_bits {rf_rd_valid[*]} [expr {2 * $pipe + 1}] 1] \
    [pipe_bits {rf_rd_tag[*]} $pipe 16] [pipe_bits {rf_rd_data[*]} $pipe 128] \
    [pipe_bits {rf_rd_flags[*]} $pipe 8] [pipe_bits {rf_wb_valid[*]} $pipe 1] \
    [pipe_bits {rf_wb_tag[*]} $pipe 8] [pipe_bits {rf_wb_data[*]} $pipe 64] [pipe_bits {rf_wb_flags[*]} $pipe 4]]
  set half [expr {$tile_width / 2}]
  if {$pipe < 4} {
    set_io_pin_constraint -pin_names $bits -region bottom:$x-[expr {$x + $half}]
  } else {
    set_io_pin_constraint -pin_names $bits -region bottom:[expr {$x + $half}]-[expr {$x + $tile_width}]
  }
}

# north edge: load ports in order over the north row
set load_bits {}
for {set port 0} {$port < 3} {incr port} {
  lappend load_bits {*}[concat [pipe_bits {ld_wake_valid[*]} $port 1] [pipe_bits {ld_wake_tag[*]} $port 8] \
    [pipe_bits {ld_data_valid[*]} $port 1] [pipe_bits {ld_miss[*]} $port 1] [pipe_bits {ld_data[*]} $port 64]]
}
set_io_pin_constraint -pin_names $load_bits -region top:$west-$die_width
set_io_pin_constraint -pin_names $load_bits -group -order

place_pins -hor_layers {M4 M6} -ver_layers M7 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# scan flops
source $::env(FLOW_DIR)/common/scan_swap.tcl

write_db $build/2_1_floorplan.odb
