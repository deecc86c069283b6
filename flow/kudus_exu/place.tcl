source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/report.tcl
open_top_stage $build/3_1_global_place.odb
file mkdir $::env(REPORTS_DIR)

estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer
repair_design
detailed_placement

estimate_parasitics -placement
report_timing_summary $::env(REPORTS_DIR)/3_place_design.rpt

# The broadcasts cross most of the array within one cycle, so setup is repaired here rather than
# left to the clock tree stage.
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
check_setup -verbose
report_timing_summary $::env(REPORTS_DIR)/3_place.rpt

write_db $build/3_place.odb
write_def $build/placed.def
