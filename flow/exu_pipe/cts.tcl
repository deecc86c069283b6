source $::env(FLOW_DIR)/common/corner.tcl
source $::env(FLOW_DIR)/exu_pipe/settings.tcl
source $::env(FLOW_DIR)/exu_pipe/backend_settings.tcl

open_corner_stage $::env(RESULTS_DIR)/3_place.odb $::env(SDC_FILE) placement 0
unset_case_analysis [get_ports $scan_enable_port]

# Every switching port gets its own buffer, so that the top sees one known
# load and driver at each pin.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
detailed_placement

# tree from the clk pin, through the clock gates to every register
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew
report_cts -out_file $::env(REPORTS_DIR)/4_cts_tree.rpt

# port budgets now count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports $scan_enable_port]
set_propagated_clock [all_clocks]

detailed_placement
estimate_parasitics -placement
if {[info exists ::env(PNR_REPAIR_HOOK)]} {
  source $::env(PNR_REPAIR_HOOK)
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
check_setup -unconstrained_endpoints -verbose

estimate_parasitics -placement
report_stage 4_cts
puts "instances [llength [[ord::get_db_block] getInsts]]"

write_db $::env(RESULTS_DIR)/4_cts.odb
