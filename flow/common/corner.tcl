set platform_dir $::env(PLATFORM_DIR)
set corners $::env(CORNERS)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Views are written with one corner a session. With several loaded, a view
# takes the slow corner's clock-to-output at the fast one too.
set corner_option {}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  if {[llength $corners] > 1} {
    set corner_option [list -corner $corner]
  }
  foreach vt {LVT RVT SLVT} {
    foreach {group date} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
      read_liberty {*}$corner_option [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
    }
  }
}
set_thread_count $::env(FLOW_THREADS)

# Cells that repair may not choose. Unlike placement, the scan flops may be
# sized up, since the chains are stitched by now and the port paths start at
# a flop's slow clock-to-output.
set dont_use_cells {DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHLx* DLLx* SDFL* *x1p*_ASAP7* *xp*_ASAP7*}

# Reads a saved stage with its constraints and parasitics of the given kind:
# placement, global_routing or extracted. Behind a built tree the port
# budgets count from the mean clock arrival.
proc open_corner_stage {odb sdc parasitics tree} {
  read_db $odb
  set ::clock_tree_built $tree
  read_sdc $sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use $::dont_use_cells
  if {$tree} {
    set_propagated_clock [all_clocks]
  }
  switch $parasitics {
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extracted { extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules }
  }
}

# setup, hold, skew and a summary at every corner, as PREFIX_*.rpt
proc report_stage {prefix} {
  set stem $::env(REPORTS_DIR)/$prefix
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
    -format full_clock_expanded > ${stem}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > ${stem}_hold.rpt
  report_clock_skew > ${stem}_skew.rpt
  report_clock_skew -hold >> ${stem}_skew.rpt
  report_wns > ${stem}_summary.rpt
  report_tns >> ${stem}_summary.rpt
  foreach corner $::corners {
    report_checks -path_delay min_max -scenes $corner -format slack_only >> ${stem}_summary.rpt
  }
  report_design_area >> ${stem}_summary.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> ${stem}_summary.rpt
}
