source $::env(FLOW_DIR)/common/asap7.tcl
source $::env(FLOW_DIR)/exu_pipe/settings.tcl
open_stage $::env(RESULTS_DIR)/2_1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_low [expr {double([$core yMin]) / $dbu}]
set core_high [expr {double([$core yMax]) / $dbu}]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer M2 -width $rail_width -followpins
if {[info exists ::env(M5_STRAP_PITCH)]} {
  set m5_strap_pitch $::env(M5_STRAP_PITCH)
}
# M3 straps run midway between M5 straps, so that M2 to M5 stacks stay free
add_pdn_stripe -grid tile -layer M3 -width $m3_strap_width -pitch $m3_strap_pitch -offset [expr {$m5_strap_pitch / 4}]
add_pdn_stripe -grid tile -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch -offset [expr {$m5_strap_pitch / 2}]

# M6 straps sit in the free stretch between two reserved bands, centred on it.
# A second set halfway between them doubles the straps over the inner third,
# where the crossbar and the ALU are placed.
set m6 [[[ord::get_db] getTech] findLayer M6]
set m6_tracks [[$block findTrackGrid $m6] getGridY]
set free_low [expr {double([lindex $m6_tracks [expr {$m6_band_tracks - 1}]] + [$m6 getWidth] / 2) / $dbu}]
set free_high [expr {double([lindex $m6_tracks $m6_band_period] - [$m6 getWidth] / 2) / $dbu}]
set pair_width [expr {2 * $m6_strap_width + $m6_strap_spacing}]
set pair_low [expr {($free_low + $free_high - $pair_width) / 2}]
set offset [expr {fmod($pair_low + $m6_strap_width / 2 - $core_low + 100 * $m6_strap_pitch, $m6_strap_pitch)}]
add_pdn_stripe -grid tile -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset $offset -starts_with POWER

set inner_low [expr {$core_high - ($core_high - $core_low) / 3}]
set inner_offset [expr {$offset + $m6_strap_pitch / 2}]
while {$core_low + $inner_offset < $inner_low} {
  set inner_offset [expr {$inner_offset + $m6_strap_pitch}]
}
set inner_count [expr {int(($core_high - $core_low) / 3 / $m6_strap_pitch)}]
add_pdn_stripe -grid tile -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset $inner_offset -number_of_straps $inner_count -starts_with POWER

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M3}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $::env(RESULTS_DIR)/2_floorplan.odb
