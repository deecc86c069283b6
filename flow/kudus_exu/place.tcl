source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/report.tcl
open_top_stage $build/3_1_global_place.odb
file mkdir $::env(REPORTS_DIR)

source_repair_hooks
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer

# port buffers by their pins
# The buffers start next to their loads, which for the dispatch ports is the mouth of the centre
# channel. Each moves to its own pin and is held in the strip of that edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set south_box [list [[[$block findInst u_pipe0] getBBox] xMin] [$die yMin] [$die xMax] \
  [[[$block findInst u_pipe0] getBBox] yMin]]
set south_region [odb::dbRegion_create $block south_strip]
$south_region setRegionType INCLUSIVE
odb::dbBox_create $south_region {*}$south_box
odb::dbGroup_create $south_region south_strip
set inset [expr {round($port_buffer_inset * $dbu)}]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set pin [$bterm getBBox]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $port_buffer || [$inst getGroup] ne "NULL"} continue
    set height [[$inst getMaster] getHeight]
    if {[$pin xMin] <= [$die xMin]} {
      set location [list [expr {[$die xMin] + $inset}] [$pin yCenter]]
      set group west_strip
    } elseif {[$pin yMin] <= [$die yMin]} {
      set location [list [$pin xCenter] [expr {[$die yMin] + $inset}]]
      set group south_strip
    } else {
      set location [list [$pin xCenter] [expr {[$die yMax] - $inset - $height}]]
      set group north_strip
    }
    $inst setLocation {*}$location
    [$block findGroup $group] addInst $inst
    incr moved
  }
}
puts "port buffers moved to their pins: $moved"
detailed_placement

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
