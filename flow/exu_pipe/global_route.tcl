source $::env(FLOW_DIR)/common/corner.tcl
source $::env(FLOW_DIR)/exu_pipe/settings.tcl
source $::env(FLOW_DIR)/exu_pipe/backend_settings.tcl

open_corner_stage $::env(RESULTS_DIR)/$::env(GLOBAL_ROUTE_FROM) $::env(SDC_FILE) placement 1
unset_case_analysis [get_ports $scan_enable_port]

# M6 keeps its reserved bands as obstructions, so the router leaves them free
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
global_route -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_1_global_route_unrepaired

# repair on the routed wires, then route what moved
global_route -start_incremental
if {[info exists ::env(PNR_REPAIR_HOOK)]} {
  source $::env(PNR_REPAIR_HOOK)
}
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect
check_setup -unconstrained_endpoints -verbose

estimate_parasitics -global_routing
report_stage 5_1_global_route

write_db $::env(RESULTS_DIR)/5_1_global_route.odb
