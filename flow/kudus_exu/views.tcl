source [file dirname [info script]]/open_corners.tcl
set corner $::env(CORNERS)

# One corner a session, from constraints without the driving cell, since the model would count
# that cell's delay from the clock port into every arc. The extraction is handed to the timer at
# once (-for_timing); without it the timer saw no wires and estimated them from the placement.
open_corner_stage $::env(VIEW_DB) $::env(VIEW_SDC) none 1
set_wire_rc -signal -layers {M6 M7}
switch $::env(VIEW_PARASITICS) {
  global_routing { estimate_parasitics -global_routing }
  extracted { extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules }
}

write_timing_model -library_name kudus_exu_$corner -cell_name kudus_exu $::env(VIEW_LIB)
if {$corner eq "SS"} {
  write_abstract_lef -bloat_factor 0 $build/kudus_exu.lef
}
