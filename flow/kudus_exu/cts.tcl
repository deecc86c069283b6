source [file dirname [info script]]/open_corners.tcl
source [file dirname [info script]]/report.tcl
open_top_corners $build/3_place.odb placement 0

# tree from the clock mux to the tile pins and the top's registers
# The tiles' models give their own tree as the delay from the clk pin to their flops, and the
# builder waits that much less at each tile pin.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew -useful_skew $clock_useful_skew
report_cts -out_file $reports/4_cts_tree.rpt

# port budgets now count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports $scan_enable_port]
set_propagated_clock [all_clocks]

detailed_placement
estimate_parasitics -placement
source_repair_hooks
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
check_setup -unconstrained_endpoints -verbose

estimate_parasitics -placement
report_timing_summary $reports/4_cts.rpt
report_corner_slack $reports/4_cts.rpt
report_clock_tree $reports/4_cts_clock.rpt

write_db $build/4_cts.odb
