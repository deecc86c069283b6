source $::env(FLOW_DIR)/common/asap7.tcl
source [file dirname [info script]]/settings.tcl
read_lef $::env(TILE_LEF)
read_liberty $::env(TILE_LIB)
set build $::env(RESULTS_DIR)

# The top's long nets cross the tiles on M6 and M7, so signal wires are estimated on those layers
# rather than on the platform's average of the lower ones.
proc open_top_stage {odb} {
  open_stage $odb
  set_wire_rc -signal -layers {M6 M7}
}

# repair settings of the router in use
proc source_repair_hooks {} {
  foreach hook {PNR_REPAIR_HOOK PNR_TOP_REPAIR_HOOK} {
    if {[info exists ::env($hook)]} {
      uplevel #0 [list source $::env($hook)]
    }
  }
}
