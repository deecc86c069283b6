# floorplan
# The core is sized for the synthesized cells plus their scan twins, grown by
# a tenth for repair and the clock tree, at 52% utilization. The crossbar and
# result buses are wire-bound, which is why the figure is low.
set core_utilization 0.52
set repair_growth 0.10
set core_margin 0.54
set core_step 0.54
set site_name asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# routing
set min_routing_layer M2
set max_routing_layer M6

# one M6 track in three is left to the top, as bands of whole tracks
set m6_band_period 24
set m6_band_tracks 8

# pins
set inner_edge north
set pin_depth 0.2
set pin_corner_margin 2.0

# power grid
set rail_width 0.018
set m3_strap_width 0.09
set m3_strap_pitch 8.64
set m5_strap_width 0.12
set m5_strap_pitch 4.32
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 6.144

# placement
set place_density 0.62

# scan
set scan_chains 8
set scan_enable_port scan_en
set sync_first_stage_pattern {*sync*stage*0*}
