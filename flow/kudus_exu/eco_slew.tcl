# Slew ECO on the routed top after the rule repair: repair_design against the extracted wires at
# the slow corner, then an incremental route of what changed.
#
# The ECO stages before the rule repair time their repairs without the extracted wires, and the
# rule repair reroutes nets, so a long net could leave the slew limit (320 ps at SS) behind: in
# run 45 sign-off read 326 ps at load_slew3510/A, the end of a 128 um net along the centre
# channel, where the router's own extraction read 337 ps. The repair aims at the limit itself
# (eco_slew_margin 0), where the router's extraction reads long nets about 10 ps slower than
# sign-off's: with a margin of 10% it buffered 26 nets, three buffers in a row on one dispatch
# net, and sign-off's setup fell from a pass to -38 ps (run 45).
source [file dirname [info script]]/open_corners.tcl
source [file dirname [info script]]/report.tcl
open_corner_stage $build/5_6_rules.odb $::env(SDC_FILE) none 1
unset_case_analysis [get_ports $::scan_enable_port]
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set block [ord::get_db_block]
set eco_slew_margin 0
report_check_types -max_slew -max_capacitance -violators > $reports/5_7_slew_before.rpt

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental
source_repair_hooks
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin

# Unchanged cells are locked while the new and resized ones are legalized, and every net at a
# changed cell is routed again.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "slew eco: [llength $changed] cells changed, [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $reports/5_7_slew_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
if {[info exists ::env(PNR_TOP_ROUTE_HOOK)]} {
  source $::env(PNR_TOP_ROUTE_HOOK)
}
check_placement -verbose
global_connect

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_check_types -max_slew -max_capacitance -violators > $reports/5_7_slew.rpt
write_db $build/5_7_slew.odb
