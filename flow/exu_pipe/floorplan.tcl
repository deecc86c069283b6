source $::env(FLOW_DIR)/common/asap7.tcl
source $::env(FLOW_DIR)/exu_pipe/settings.tcl

read_verilog $::env(RESULTS_DIR)/1_synth.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# core size: synthesized cells, their scan twins, then growth from repair and the tree
set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
    set scan_area [expr {$scan_area + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $area}]
  }
}
set core_area [expr {($cell_area + $scan_area) * (1 + $repair_growth) / $core_utilization}]
set core_side [expr {ceil(sqrt($core_area) / $core_step) * $core_step}]
set die_side [expr {$core_side + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, scan %.1f um2, core %.2f um square, die %.2f um" \
  $cell_area $scan_area $core_side $die_side]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_side}] [expr {$core_margin + $core_side}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# M6 bands kept for the top's result broadcast
set m6 [[$db getTech] findLayer M6]
set m6_tracks [[$block findTrackGrid $m6] getGridY]
set m6_half_width [expr {[$m6 getWidth] / 2}]
set die_dbu [expr {round($die_side * $dbu)}]
set band_count 0
for {set first 0} {$first < [llength $m6_tracks]} {incr first $m6_band_period} {
  set last [expr {min($first + $m6_band_tracks, [llength $m6_tracks]) - 1}]
  set low [expr {max(0, [lindex $m6_tracks $first] - $m6_half_width)}]
  set high [expr {min($die_dbu, [lindex $m6_tracks $last] + $m6_half_width)}]
  odb::dbObstruction_create $block $m6 0 $low $die_dbu $high
  incr band_count
}
puts "floorplan: $band_count M6 bands of $m6_band_tracks tracks in $m6_band_period"

# pins
source $::env(FLOW_DIR)/exu_pipe/pins.tcl

# scan flops
source $::env(FLOW_DIR)/common/scan_swap.tcl

write_db $::env(RESULTS_DIR)/2_1_floorplan.odb
