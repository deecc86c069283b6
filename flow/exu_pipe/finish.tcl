source $::env(FLOW_DIR)/common/corner.tcl
source $::env(FLOW_DIR)/exu_pipe/settings.tcl
source $::env(FLOW_DIR)/exu_pipe/backend_settings.tcl
set results $::env(RESULTS_DIR)

open_corner_stage $results/$::env(FINISH_FROM) $::env(SDC_FILE) placement 1
unset_case_analysis [get_ports $scan_enable_port]

# fill every row, taps stay
filler_placement $filler_cells
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $results/final.odb
write_def $results/final.def
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  if {[string match FILLER* $master] || [string match TAPCELL* $master]} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $results/final.v

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/final.spef
report_stage 6_final
