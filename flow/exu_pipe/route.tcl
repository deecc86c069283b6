source $::env(FLOW_DIR)/common/corner.tcl
source $::env(FLOW_DIR)/exu_pipe/settings.tcl
source $::env(FLOW_DIR)/exu_pipe/backend_settings.tcl

open_corner_stage $::env(RESULTS_DIR)/5_1_global_route.odb $::env(SDC_FILE) global_routing 1
unset_case_analysis [get_ports $scan_enable_port]

detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

write_db $::env(RESULTS_DIR)/5_2_route.odb
