source [file dirname [info script]]/open_corners.tcl
open_top_corners $build/5_1_global_route.odb none 1

detailed_route -output_drc $reports/5_2_route_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
if {[info exists ::env(PNR_TOP_ROUTE_HOOK)]} {
  source $::env(PNR_TOP_ROUTE_HOOK)
}

write_db $build/5_2_route.odb
