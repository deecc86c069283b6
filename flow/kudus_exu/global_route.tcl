source [file dirname [info script]]/open_corners.tcl
source [file dirname [info script]]/report.tcl
open_top_corners $build/$::env(GLOBAL_ROUTE_FROM) none 1

# M8 and M9 carry power only
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-M5 $route_adjustment
set_global_routing_layer_adjustment M6-$max_routing_layer $upper_route_adjustment

global_route -congestion_report_file $reports/5_1_congestion.rpt -congestion_iterations $route_iterations -verbose
estimate_parasitics -global_routing
report_corner_slack $reports/5_1_global_route_before.rpt

# repair on the routed wires, then route what moved
global_route -start_incremental
source_repair_hooks
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_final.rpt
check_placement -verbose
global_connect
check_setup -unconstrained_endpoints -verbose

estimate_parasitics -global_routing
report_timing_summary $reports/5_1_global_route.rpt
report_corner_slack $reports/5_1_global_route.rpt
report_clock_tree $reports/5_1_global_route_clock.rpt

write_db $build/5_1_global_route.odb
