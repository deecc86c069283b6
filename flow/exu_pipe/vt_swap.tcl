# SLVT cells with setup slack to spare go back to LVT, which has the same footprint, so placement
# and routing stay as they are. Repair after the tree reaches for SLVT on every path it touches,
# and the routed tile came out at 35% SLVT against the 32% that the specification allows.
source $::env(FLOW_DIR)/common/corner.tcl
source $::env(FLOW_DIR)/exu_pipe/settings.tcl
source $::env(FLOW_DIR)/exu_pipe/backend_settings.tcl

open_corner_stage $::env(RESULTS_DIR)/5_3_eco.odb $::env(SDC_FILE) extracted 1
unset_case_analysis [get_ports $scan_enable_port]
set block [ord::get_db_block]
set db [ord::get_db]

set logic 0
set slvt 0
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match FILLER* $name] || [string match TAPCELL* $name]} continue
  incr logic
  if {![string match *_ASAP7_75t_SL $name]} continue
  incr slvt
  # the clock network keeps its cells, so that latency and skew stay as built
  set clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  if {$clock || [string match ICG* $name]} continue
  set lvt [$db findMaster [string range $name 0 end-2]L]
  if {$lvt eq "NULL" || [$lvt getWidth] != [$master getWidth]} continue
  set worst ""
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet [$inst getName]]] {
    if {[get_property $pin direction] ne "output"} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst ne "" && $worst >= $vt_swap_slack} {
    lappend candidates [list $inst $lvt $worst]
  }
}
puts [format "vt swap: %d logic cells, %d SLVT before, %d with %.0f ps of setup slack or more" \
  $logic $slvt [llength $candidates] $vt_swap_slack]

# most slack first, until the share is reached
set limit [expr {int($vt_target_share * $logic)}]
set swapped 0
foreach candidate [lsort -real -decreasing -index 2 $candidates] {
  if {$slvt - $swapped <= $limit} break
  lassign $candidate inst lvt
  $inst swapMaster $lvt
  incr swapped
}
puts [format "vt swap: %d cells to LVT, SLVT share now %.1f%%" $swapped \
  [expr {100.0 * ($slvt - $swapped) / $logic}]]

report_stage 5_4_vt
write_db $::env(RESULTS_DIR)/5_4_vt.odb
