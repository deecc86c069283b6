# Repair on the routed top's extracted wires, then an incremental route of what changed. The stage
# runs once in each mode: in the functional mode for setup and hold, and in shift mode for hold
# alone, since the test clock reaches the tile pins through the other input of the clock mux.
source [file dirname [info script]]/open_corners.tcl
source [file dirname [info script]]/report.tcl
set stage $::env(ECO_STAGE)
set hold_only [expr {$::env(ECO_CHECKS) eq "hold"}]
open_top_corners $build/$::env(ECO_FROM) extracted 1
set block [ord::get_db_block]
report_corner_slack $reports/${stage}_before.rpt

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental
source_repair_hooks
# Setup repair on a routed top resizes thousands of cells and reroutes their nets, which cost
# 60 ps in a trial, so it runs only where setup fails.
if {!$hold_only && [worst_slack -max] < 0} {
  repair_timing -setup -setup_margin $setup_margin
}
if {$hold_only} {
  repair_timing -hold -hold_margin $shift_hold_margin
} else {
  repair_timing -hold -hold_margin $hold_margin
}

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
puts "eco: [llength $changed] cells changed, [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $reports/${stage}_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
if {[info exists ::env(PNR_TOP_ROUTE_HOOK)]} {
  source $::env(PNR_TOP_ROUTE_HOOK)
}
check_placement -verbose
global_connect

write_db $build/$stage.odb
write_verilog $build/$stage.v
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/$stage.spef
