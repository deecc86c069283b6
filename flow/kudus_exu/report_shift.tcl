source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/report.tcl
read_db $build/3_place.odb
read_sdc $::env(SHIFT_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -signal -layers {M6 M7}

estimate_parasitics -placement
check_setup -verbose
report_timing_summary $::env(REPORTS_DIR)/3_place_shift.rpt
