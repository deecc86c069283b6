source $::env(FLOW_DIR)/common/corner.tcl
source $::env(FLOW_DIR)/exu_pipe/settings.tcl
source $::env(FLOW_DIR)/exu_pipe/backend_settings.tcl

open_corner_stage $::env(RESULTS_DIR)/5_2_route.odb $::env(SDC_FILE) extracted 1
unset_case_analysis [get_ports $scan_enable_port]
set block [ord::get_db_block]
report_stage 5_3_eco_unrepaired

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental

# Setup repair can take out the buffer of an input port. Such a port gets a
# buffer again, since every switching port must have one.
set port_count 0
foreach port [get_ports -filter "direction == input"] {
  set net [get_nets -quiet -of_objects $port]
  if {$net eq "" || [get_property $port is_clock]} {
    continue
  }
  set logic 0
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {![string match BUF* [get_name [get_lib_cells -of_objects [get_cells -of_objects $load]]]]} {
      incr logic
    }
  }
  if {$logic == 0} {
    continue
  }
  insert_buffer -net $net -buffer_cell $port_buffer \
    -buffer_name port_buffer_$port_count -net_name port_net_$port_count
  incr port_count
}
puts "eco: $port_count input ports buffered again"
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Hold repair leaves a few ends short of the margin, such as a scan hop from
# a flop that setup repair sized up. Each gets a buffer in front of its pin.
set short_count 0
foreach pin [all_registers -data_pins] {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack >= $hold_margin} {
    continue
  }
  insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin -buffer_cell $hold_buffer \
    -buffer_name hold_buffer_$short_count -net_name hold_net_$short_count
  incr short_count
}
puts "eco: $short_count ends short of the hold margin buffered"

# Unchanged cells are locked while the new and resized ones are legalized,
# and every net at a changed cell is routed again.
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
detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
check_placement -verbose
global_connect

write_db $::env(RESULTS_DIR)/5_3_eco.odb
