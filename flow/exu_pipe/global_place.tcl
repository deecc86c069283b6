source $::env(FLOW_DIR)/common/asap7.tcl
source $::env(FLOW_DIR)/exu_pipe/settings.tcl
open_stage $::env(RESULTS_DIR)/2_floorplan.odb

global_placement -timing_driven -density $place_density

# chains follow the first placement, then the placer settles the new nets
source $::env(FLOW_DIR)/common/scan_stitch.tcl
global_placement -timing_driven -density $place_density -incremental

check_setup -unconstrained_endpoints -verbose

write_db $::env(RESULTS_DIR)/3_1_global_place.odb
write_verilog $::env(RESULTS_DIR)/3_1_global_place.v
