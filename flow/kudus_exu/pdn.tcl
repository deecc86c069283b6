source [file dirname [info script]]/open.tcl
open_stage $build/2_1_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# M8 and M9 carry no resistance in the platform's values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bump array
source $::env(SCRIPTS_DIR)/bumps.tcl
set bumps [bump_array $block $bump_pitch]

# core grid
# Rails, M3, M5 and M6 fill the strips and channels and stop at the tiles. M7 to M9 cover the
# block. Each rail has an M9 strap every 5 um, VSS on the bump columns and VDD 2.5 um off them,
# so every 20 um pad covers four straps of its own net.
# In run 14 the load repeaters at the mouths of the channels dropped 3.5% with M5 every 5.4 um
# and no M3, and the tiles' current through M8 and M9 at 10 um added the rest of 4.1%. M5
# every 1.62 um with M3 between, and M8 and M9 at nearly their widest, gave 1.3% on the same
# placement.
set die [$block getDieArea]
set first_column [expr {[lindex $bumps 0 1] - [$die xMin] / double($dbu)}]
set m9_vdd [expr {$first_column - 7.5}]
set m9_vdd [expr {$m9_vdd - floor($m9_vdd / $m9_strap_pitch) * $m9_strap_pitch}]
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M3 -width $m3_strap_width -pitch $m3_strap_pitch -offset [expr {$m5_strap_pitch / 4}]
add_pdn_stripe -grid top -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch -offset 1.08
add_pdn_stripe -grid top -layer M6 -width $m6_strap_width -pitch $m6_strap_pitch -offset 1.536
add_pdn_stripe -grid top -layer M7 -width $m7_strap_width -pitch $m7_strap_pitch -offset 2.7 -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width $m8_strap_width -pitch $m8_strap_pitch -offset 2.5 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $m9_strap_width -pitch $m9_strap_pitch -offset $m9_vdd \
  -spacing [expr {$m9_strap_pitch / 2 - $m9_strap_width}] -starts_with POWER -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M3}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# the stock V6 and V8 arrays break the cut spacing rules
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
# Cuts between M7, M8 and M9 are spaced out: at the finest pitch the wide M8 and M9 straps took a
# million cuts, which kept the router's rule check of the top busy for over half an hour, and the
# spaced arrays add 0.1% of drop.
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch [list $m8_cut_pitch $m8_cut_pitch]
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch [list $m9_cut_pitch $m9_cut_pitch]

# tiles, from their M6 straps
define_pdn_grid -macro -cells exu_pipe -name tile -voltage_domains CORE \
  -halo [lrepeat 4 $tile_grid_halo]
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# Where a tile's M6 strap is cut up, the tile grid puts a via array on each part and one on the
# whole, and the smaller arrays then break the V6 cut spacing. Those inside a larger one go.
set nested {}
foreach net_name {VDD VSS} {
  set cells [dict create]
  set arrays {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL" || [[[$box getBlockVia] getBottomLayer] getName] ne "M6"} continue
      dict lappend cells "[expr {[[$box getBox] xCenter] / $dbu}] [expr {[[$box getBox] yCenter] / $dbu}]" $box
      lappend arrays $box
    }
  }
  foreach box $arrays {
    set inner [$box getBox]
    set column [expr {[$inner xCenter] / $dbu}]
    set row [expr {[$inner yCenter] / $dbu}]
    set found 0
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key "[expr {$column + $dx}] [expr {$row + $dy}]"
        if {$found || ![dict exists $cells $key]} continue
        foreach other [dict get $cells $key] {
          set outer [$other getBox]
          if {[$outer xMin] <= [$inner xMin] && [$outer xMax] >= [$inner xMax] && [$outer yMin] <= [$inner yMin] \
            && [$outer yMax] >= [$inner yMax] && [$outer area] > [$inner area]} {
            lappend nested $box
            set found 1
            break
          }
        }
      }
    }
  }
}
foreach box $nested {
  odb::dbSBox_destroy $box
}
puts "pdn: [llength $nested] nested V6 arrays removed"
check_power_grid -net VDD
check_power_grid -net VSS

# pins
# Pins are placed after the grid, so that none lands on a strap that runs to the die edge. North
# and south pins sit on M7 alone, because their wires cross the tiles straight to the inner edges.
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set south [expr {[[[$block findInst u_pipe0] getBBox] yMin] / double($dbu)}]
set west [expr {[[[$block findInst u_pipe0] getBBox] xMin] / double($dbu)}]
set tile_width [expr {[[[ord::get_db] findMaster exu_pipe] getWidth] / double($dbu)}]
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
  set x [expr {[[[$block findInst u_pipe$column] getBBox] xMin] / double($dbu)}]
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

# north edge: load ports over the north row
# The M7 straps split the edge into runs of about 70 slots, so the ports cannot be held together
# as one ordered group.
set load_bits {}
for {set port 0} {$port < 3} {incr port} {
  lappend load_bits {*}[concat [pipe_bits {ld_wake_valid[*]} $port 1] [pipe_bits {ld_wake_tag[*]} $port 8] \
    [pipe_bits {ld_data_valid[*]} $port 1] [pipe_bits {ld_miss[*]} $port 1] [pipe_bits {ld_data[*]} $port 64]]
}
set_io_pin_constraint -pin_names $load_bits -region top:$west-$die_width

# The default pin is shorter than a via's landing, so the router reached the pins from below
# and left markers outside the die.
set_pin_length -hor_length $pin_length -ver_length $pin_length
place_pins -hor_layers {M4 M6} -ver_layers M7 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks


write_bumps $block $bumps $bump_pad $build/bumps.csv $build/bumps.toml
write_db $build/2_floorplan.odb
