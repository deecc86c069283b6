# The open router's rule check over boxes of a routed layout, for the rule repair stage. It reads
# the layout as DEF with its LEF files, and writes one report a box into RULE_DIR.
# RULE_BOXES lists name x1 y1 x2 y2 in microns for each box.
foreach lef $::env(RULE_LEFS) {
  read_lef $lef
}
read_def $::env(RULE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The checker works window by window on the global routing grid. A grid several times coarser
# than the router's own (0.57 um) keeps the count of windows down.
set step [expr {round($::env(RULE_GCELL_UM) * $dbu)}]
if {[$block getGCellGrid] eq "NULL"} {
  odb::dbGCellGrid_create $block
}
set grid [$block getGCellGrid]
set die [$block getDieArea]
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
$grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step

foreach {name x1 y1 x2 y2} $::env(RULE_BOXES) {
  set box [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]
  set start [clock seconds]
  drt::check_drc -box $box -output_file $::env(RULE_DIR)/$name.rpt -marker_name $name
  set category [$block findMarkerCategory $name]
  set count [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
  puts "rule_check: $name $count markers in [expr {[clock seconds] - $start}] s"
}
