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
# Rails, M5 and M6 fill the strips and channels and stop at the tiles. M7 to M9 cover the block.
# Each rail has an M9 strap every 10 um, VDD 7.5 um and VSS 2.5 um west of each bump column, so
# every 20 um pad covers two straps of its own net.
set die [$block getDieArea]
set first_column [expr {[lindex $bumps 0 1] - [$die xMin] / double($dbu)}]
set m9_vdd [expr {$first_column - 7.5}]
set m9_vdd [expr {$m9_vdd - floor($m9_vdd / $m9_strap_pitch) * $m9_strap_pitch}]
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch -offset 1.08
add_pdn_stripe -grid top -layer M6 -width $m6_strap_width -pitch $m6_strap_pitch -offset 1.536
add_pdn_stripe -grid top -layer M7 -width $m7_strap_width -pitch $m7_strap_pitch -offset 2.7 -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width $m8_strap_width -pitch $m8_strap_pitch -offset 2.5 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -nets VDD -width $m9_strap_width -pitch $m9_strap_pitch -offset $m9_vdd \
  -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -nets VSS -width $m9_strap_width -pitch $m9_strap_pitch \
  -offset [expr {$m9_vdd + $m9_strap_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# the stock V6 and V8 arrays break the cut spacing rules
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# tiles, from their M6 straps
define_pdn_grid -macro -cells exu_pipe -name tile -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_bumps $block $bumps $bump_pad $build/bumps.csv $build/bumps.toml
write_db $build/2_floorplan.odb
