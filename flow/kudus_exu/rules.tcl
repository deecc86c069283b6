# Rule repair: the nets that the open router's rule check marked lose their wires and are routed
# again, as an incremental route. The stage also writes the DEF that the check reads.
source [file dirname [info script]]/open_corners.tcl
open_top_corners $::env(RULE_IN_ODB) none 1
set block [ord::get_db_block]

set names {}
if {[info exists ::env(RULE_NETS)]} {
  set handle [open $::env(RULE_NETS)]
  set names [split [string trim [read $handle]] \n]
  close $handle
}
set nets {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    error "rules: no signal net $name"
  }
  lappend nets $net
}
if {[llength $nets] > 0} {
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(RULE_OUT_BASE)_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
  if {[info exists ::env(PNR_TOP_ROUTE_HOOK)]} {
    source $::env(PNR_TOP_ROUTE_HOOK)
  }
}
puts "rules: [llength $nets] nets routed again"

write_db $::env(RULE_OUT_BASE).odb
write_def $::env(RULE_OUT_BASE).def
