source $::env(FLOW_DIR)/common/asap7.tcl
source $::env(FLOW_DIR)/exu_pipe/settings.tcl
open_stage $::env(RESULTS_DIR)/3_1_global_place.odb
set reports $::env(REPORTS_DIR)

estimate_parasitics -placement

# Port buffering passes over the scan enable, which sign-off holds by case
# analysis, so the root of its tree is put in by hand and repair builds the rest.
set scan_enable [get_nets -of_objects [get_ports $scan_enable_port]]
insert_buffer -net $scan_enable -buffer_cell BUFx4_ASAP7_75t_L \
  -buffer_name scan_enable_root -net_name scan_enable_tree
repair_design

detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_setup -unconstrained_endpoints -verbose

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded > $reports/3_place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/3_place_hold.rpt
report_wns > $reports/3_place_summary.rpt
report_tns >> $reports/3_place_summary.rpt
report_worst_slack -min >> $reports/3_place_summary.rpt
report_design_area >> $reports/3_place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/3_place_summary.rpt
puts "instances [llength [[ord::get_db_block] getInsts]]"

write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/placed.def
write_verilog $::env(RESULTS_DIR)/3_place.v
