# floorplan
set west_strip 20
set north_strip 10
set south_strip 6
set channel 12
set x_grid 0.432
set y_grid 2.16
set row_grid 0.270
set site_name asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set tile_halo 1.08

# pins
set dispatch_band 80

# power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_pitch 5.4
set m6_strap_width 0.288
set m6_strap_pitch 6.144
set m7_strap_width 0.544
set m7_strap_pitch 10.8
set m8_strap_width 1.6
set m8_strap_pitch 10
set m9_strap_width 1.6
set m9_strap_pitch 10
set bump_pitch 50
set bump_pad 20

# placement
set place_density 0.55
set port_buffer BUFx4_ASAP7_75t_R

# scan
set scan_chains 16
set scan_enable_port scan_en
