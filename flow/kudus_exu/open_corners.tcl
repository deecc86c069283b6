source $::env(FLOW_DIR)/common/corner.tcl
source [file dirname [info script]]/settings.tcl
read_lef $::env(TILE_LEF)
foreach corner $corners {
  set tile_lib [string map [list _SS.lib _$corner.lib] $::env(TILE_LIB)]
  if {[llength $corners] > 1} {
    read_liberty -corner $corner $tile_lib
  } else {
    read_liberty $tile_lib
  }
}
set build $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports

# Opens a saved stage at every corner. The top's long nets cross the tiles on M6 and M7, so
# signal wires are estimated on those layers.
proc open_top_corners {odb parasitics tree} {
  open_corner_stage $odb $::env(SDC_FILE) none $tree
  unset_case_analysis [get_ports $::scan_enable_port]
  set_wire_rc -signal -layers {M6 M7}
  switch $parasitics {
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extracted { extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules }
  }
}

# Tile clock pins against the top's own registers, and the tree's skew, at every corner.
proc report_clock_tree {file} {
  set out [open $file w]
  foreach corner $::corners {
    set tile_pins [get_pins u_pipe*/clk]
    set arrivals {}
    foreach pin $tile_pins {
      lappend arrivals [clock_arrival $pin $corner]
    }
    set registers {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
      if {[string match u_pipe* [get_full_name $pin]]} continue
      lappend registers [clock_arrival $pin $corner]
    }
    puts $out [format "%s tile clock pins: min %.1f max %.1f ps (%d pins)" $corner \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
    puts $out [format "%s top registers: min %.1f mean %.1f max %.1f ps (%d pins)" $corner \
      [tcl::mathfunc::min {*}$registers] [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}] \
      [tcl::mathfunc::max {*}$registers] [llength $registers]]
  }
  close $out
  report_clock_latency -include_internal_latency >> $file
  report_clock_skew -include_internal_latency >> $file
  report_clock_skew -hold -include_internal_latency >> $file
}

# Mean of the early and late arrival of the rising clock edge at a pin, in ps.
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin] for $corner"
  }
  expr {($early + $late) / 2}
}

proc report_corner_slack {file} {
  set out [open $file a]
  foreach corner $::corners {
    foreach {check side} {setup -max hold -min} {
      puts $out [format "%s %s: worst slack %.1f ps, total negative slack %.1f ps" $corner $check \
        [worst_slack $side -scene $corner] [total_negative_slack $side -scene $corner]]
    }
  }
  close $out
}

# repair settings of the router in use
proc source_repair_hooks {} {
  foreach hook {PNR_REPAIR_HOOK PNR_TOP_REPAIR_HOOK} {
    if {[info exists ::env($hook)]} {
      uplevel #0 [list source $::env($hook)]
    }
  }
}
