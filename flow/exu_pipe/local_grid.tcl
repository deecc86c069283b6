source $::env(FLOW_DIR)/common/corner.tcl
source $::env(FLOW_DIR)/exu_pipe/settings.tcl
source $::env(FLOW_DIR)/exu_pipe/backend_settings.tcl
source $::env(FLOW_DIR)/common/hot_windows.tcl

open_corner_stage $::env(RESULTS_DIR)/4_cts.odb $::env(SDC_FILE) placement 1

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]

# supply straps of a net on one layer
proc net_straps {net layer} {
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer && [$box getWireShapeType] eq "STRIPE"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $straps
}

set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set m5_straps {}
foreach net [list $vdd $vss] {
  foreach strap [net_straps $net $m5] {
    lappend m5_straps [list $net {*}$strap]
  }
}
set m5_straps [lsort -integer -index 1 $m5_straps]
set strap_width [expr {[lindex $m5_straps 0 3] - [lindex $m5_straps 0 1]}]

# weight per square window of 16 rows
set window [expr {round(4.32 * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $window))}]
set rows [expr {int(ceil(double([$core dy]) / $window))}]
set weight [window_weights $block $window]

set total 0.0
dict for {key value} $weight {
  set total [expr {$total + $value}]
}
set mean_density [expr {$total / (double([$core dx]) * [$core dy])}]

# Windows at 1.5 times the mean density or more get local straps. The hot
# spots of the virus, the port and clock buffers along the inner edge and the
# repair buffers of the west side, lie at 1.5 to 5 times the mean. Windows
# at the core's top and right edges are cut short, so each is judged by its
# own area.
set hot_ratio 1.5
set hot {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    if {![dict exists $weight [list $column $row]]} {
      continue
    }
    set width [expr {min($window, [$core xMax] - [$core xMin] - $column * $window)}]
    set height [expr {min($window, [$core yMax] - [$core yMin] - $row * $window)}]
    set density [expr {[dict get $weight [list $column $row]] / (double($width) * $height)}]
    if {$density >= $hot_ratio * $mean_density} {
      lappend hot [list $column $row]
    }
  }
}

# hot windows of a column joined into runs
set runs [window_runs $hot 0]

# A local strap of the other net goes beside each strap of the grid, 0.48 um
# (ten M5 tracks) to its west. This keeps its M2 to M5 stacks clear of the
# other net's M3 straps and over 0.35 um from the stacks of its own net,
# which block each other when closer. The west side puts the first local VDD
# strap 1.7 um from the core's edge, where the grid's first is 4.3 um in.
set local_offset [expr {round(0.48 * $dbu)}]

# It runs from the M6 strap of its own net below the run to the one above,
# so that it is fed from the pins at both ends, and never past the grid's
# own M5 straps.
proc strap_span {net low high} {
  global m5 m6
  set m6_straps [net_straps $net $m6]
  set m5_straps [net_straps $net $m5]
  set bottom [tcl::mathfunc::min {*}[lmap strap $m5_straps {lindex $strap 1}]]
  set top [tcl::mathfunc::max {*}[lmap strap $m5_straps {lindex $strap 3}]]
  set from $bottom
  set to $top
  foreach strap $m6_straps {
    lassign $strap x_low y_low x_high y_high
    if {$y_high <= $low && $y_low > $from} {
      set from $y_low
    }
    if {$y_low >= $high && $y_high < $to} {
      set to $y_high
    }
  }
  return [list $from $to]
}

set spans [dict create]
foreach run $runs {
  lassign $run column first last
  set x_low [expr {[$core xMin] + $column * $window}]
  set x_high [expr {$x_low + $window}]
  set y_low [expr {[$core yMin] + $first * $window}]
  set y_high [expr {min([$core yMin] + ($last + 1) * $window, [$core yMax])}]
  foreach strap $m5_straps {
    lassign $strap net left
    set centre [expr {$left + $strap_width / 2}]
    set local_left [expr {$left - $local_offset}]
    if {$centre < $x_low || $centre >= $x_high || $local_left < [$core xMin]} {
      continue
    }
    set other [expr {$net eq $vdd ? $vss : $vdd}]
    dict lappend spans [list $other $local_left] [strap_span $other $y_low $y_high]
  }
}

# The rails between the core's west or east edge and the grid's outermost
# strap of a net are fed from one side only. Where that strap lies more than
# a window from the edge, a local strap of the net runs the full height
# beside the other net's outermost strap, which is nearer the edge.
foreach net [list $vdd $vss] {
  set other [expr {$net eq $vdd ? $vss : $vdd}]
  set own_left [lmap strap $m5_straps {
    if {[lindex $strap 0] ne $net} continue
    lindex $strap 1
  }]
  set other_left [lmap strap $m5_straps {
    if {[lindex $strap 0] ne $other} continue
    lindex $strap 1
  }]
  set span [strap_span $net [$core yMin] [$core yMax]]
  if {[lindex $own_left 0] - [$core xMin] > $window} {
    dict lappend spans [list $net [expr {[lindex $other_left 0] - $local_offset}]] $span
  }
  if {[$core xMax] - [lindex $own_left end] - $strap_width > $window} {
    dict lappend spans [list $net [expr {[lindex $other_left end] - $local_offset}]] $span
  }
}

# spans of one place joined where they overlap
set added [dict create [$vdd getName] 0 [$vss getName] 0]
set length 0.0
dict for {place place_spans} $spans {
  lassign $place net left
  set joined {}
  foreach span [lsort -integer -index 0 $place_spans] {
    lassign $span from to
    if {[llength $joined] && $from <= [lindex $joined end 1]} {
      lset joined end 1 [expr {max([lindex $joined end 1], $to)}]
    } else {
      lappend joined $span
    }
  }
  foreach span $joined {
    lassign $span from to
    set wire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $wire $m5 $left $from [expr {$left + $strap_width}] $to STRIPE
    dict incr added [$net getName]
    set length [expr {$length + double($to - $from) / $dbu}]
  }
}

# vias to the rails and to the M6 straps, as in the uniform grid
define_pdn_grid -existing -name local
add_pdn_connect -grid local -layers {M2 M5}
add_pdn_connect -grid local -layers {M5 M6}
pdngen
foreach net {VDD VSS} {
  check_power_grid -net $net
}

set report [open $::env(REPORTS_DIR)/4_1_local_grid.rpt w]
puts $report "windows [expr {$columns * $rows}] of [expr {double($window) / $dbu}] um, mean weight [format %.3f [expr {$mean_density * $dbu * $dbu}]] per um2, hot at $hot_ratio times the mean: [llength $hot]"
foreach run $runs {
  lassign $run column first last
  set x [expr {double([$core xMin] + $column * $window) / $dbu}]
  set y_low [expr {double([$core yMin] + $first * $window) / $dbu}]
  set y_high [expr {min([$core yMin] + ($last + 1) * $window, [$core yMax]) / double($dbu)}]
  puts $report [format "run x %.2f to %.2f, y %.2f to %.2f um" $x [expr {$x + double($window) / $dbu}] $y_low $y_high]
}
puts $report "M5 straps added: VDD [dict get $added VDD], VSS [dict get $added VSS], [format %.1f $length] um"
close $report
puts "local grid: [llength $hot] hot windows in [llength $runs] runs, M5 straps VDD [dict get $added VDD] VSS [dict get $added VSS], [format %.1f $length] um"

write_db $::env(RESULTS_DIR)/4_1_local_grid.odb
