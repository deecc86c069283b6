# Writes the figures and worst paths of a stage. The wake and result broadcasts run from tile to
# tile, so they get their own lists.
proc report_timing_summary {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set report [open $file w]
  puts $report [format "standard cells %d, area %.1f um2 (taps left out)" $cells $area]
  close $report
  report_design_area >> $file
  report_worst_slack -max >> $file
  report_tns >> $file
  report_worst_slack -min >> $file
  report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} >> $file
  report_checks -path_delay min -group_path_count 3 >> $file
  foreach {label pins} {
    wake u_pipe*/wake_out_*
    result u_pipe*/res_out_*
    dispatch u_pipe*/disp_uop*
    load u_pipe*/ld_data*
  } {
    set report [open $file a]
    puts $report "\n$label paths through the tile pins"
    close $report
    report_checks -path_delay max -through [get_pins $pins] -group_path_count 3 >> $file
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
