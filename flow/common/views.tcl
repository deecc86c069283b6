source $::env(FLOW_DIR)/common/corner.tcl
set corner $::env(CORNERS)

# The constraints carry no driving cell, because the model would add that
# cell's delay from the clock port into every arc.
open_corner_stage $::env(VIEW_DB) $::env(VIEW_SDC) $::env(VIEW_PARASITICS) $::env(VIEW_TREE)

set name [[ord::get_db_block] getName]
write_timing_model -library_name ${name}_${corner} -cell_name $name $::env(VIEW_LIB)

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_factor 0 $::env(VIEW_LEF)
}
