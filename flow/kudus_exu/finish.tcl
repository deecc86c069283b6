source [file dirname [info script]]/open_corners.tcl
source [file dirname [info script]]/report.tcl
open_top_corners $build/5_7_slew.odb none 1

# fill every row, taps stay
filler_placement $filler_cells
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# The database and DEF are written before extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_sdc $build/final.sdc

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/final.spef
report_timing_summary $reports/6_final.rpt
report_corner_slack $reports/6_final.rpt
report_clock_tree $reports/6_final_clock.rpt
