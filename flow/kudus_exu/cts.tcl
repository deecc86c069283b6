source [file dirname [info script]]/open_corners.tcl
source [file dirname [info script]]/report.tcl
open_top_corners $build/3_place.odb placement 0

# tree from the clock mux to the tile pins and the top's registers
# The tiles' models give their own tree as the delay from the clk pin to their flops, and the
# builder waits that much less at each tile pin.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew -useful_skew $clock_useful_skew
report_cts -out_file $reports/4_cts_tree.rpt

# leaves far from their registers
# A leaf buffer joins no region, so the legalizer keeps it out of the strips' regions, and a leaf
# of registers in the north strip ended 80 um away in a channel mouth, 77 ps at TT. Each leaf joins
# the group of its registers, and one far from them moves to their centre.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $clock_buffers [[$inst getMaster] getName]] < 0} continue
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set sinks {}
  set groups {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    if {[[$iterm getMTerm] getName] ne "CLK" || [[[$iterm getInst] getMaster] isBlock]} {
      set sinks {}
      break
    }
    lappend sinks [[$iterm getInst] getLocation]
    set group [[$iterm getInst] getGroup]
    if {$group ne "NULL"} {
      dict incr groups [$group getName]
    }
  }
  if {[llength $sinks] == 0} continue
  if {[dict size $groups] > 0} {
    set group_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $groups] 0]
    if {2 * [dict get $groups $group_name] > [llength $sinks]} {
      [$block findGroup $group_name] addInst $inst
    }
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $sinks {lindex $point 0}]] / [llength $sinks]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $sinks {lindex $point 1}]] / [llength $sinks]}]
  lassign [$inst getLocation] leaf_x leaf_y
  if {abs($x - $leaf_x) + abs($y - $leaf_y) > $clock_leaf_reach * $dbu} {
    $inst setLocation $x $y
    incr moved
  }
}
puts "cts: $moved leaf buffers moved to their registers"

# The tree builder moves the clock mux to the die's centre, where the tree starts, and leaves the
# mux's select inverter where placement put it, by test_mode's pin. Its output, the mux's select for
# the functional clock, then ran 132 um, and its slew missed sign-off's limit in run 41 (349 ps
# against 320). The inverter moves beside the mux.
set clock_mux [$block findInst u_clock_mux.u_mux]
set select_inv [$block findInst u_clock_mux.u_select_inv]
if {$clock_mux eq "NULL" || $select_inv eq "NULL"} {
  error "cts: no clock mux or select inverter"
}
$select_inv setLocation [[$clock_mux getBBox] xMax] [[$clock_mux getBBox] yMin]
puts "cts: select inverter moved beside the clock mux"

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
