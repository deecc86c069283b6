source [file dirname [info script]]/open.tcl
source $::env(FLOW_DIR)/common/hot_windows.tcl

# Local M6 straps over the hot windows of the top's strips and channels, once
# the tree and the hold buffers are placed.
#
# Under the virus the top's worst drop outside the tiles lay where its cells
# are densest: the north end of the middle channel (synthesized logic and load
# repeaters) and the centre channel (load repeaters), run 43. Those places are
# fed from M7 through the M6 straps of the strips and channels, which run every
# 6.144 um a net; the 11.9 um centre channel and the north strip hold two VDD
# straps and one VSS strap. Here each hot window gets a strap in each free gap
# between the M6 straps, the top's M6 pins and the tiles' edges, and pdngen
# adds the M5 to M6 and M6 to M7 vias of the grid.
open_stage [expr {[info exists ::env(LOCAL_GRID_FROM)] ? $::env(LOCAL_GRID_FROM) : "$build/4_cts.odb"}]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set m6 [$tech findLayer M6]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]

# the tiles, each grown by the halo that the top's grid keeps from them
set halo [expr {round($tile_grid_halo * $dbu)}]
set tiles {}
set tile_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend tiles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  set tile_area [expr {$tile_area + double([$box dx]) * [$box dy]}]
}

# M6 straps of both nets, as {net x_low y_low x_high y_high}
set m6_straps {}
foreach net [list $vdd $vss] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m6 && [$box getWireShapeType] eq "STRIPE"} {
        lappend m6_straps [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# the top's own pins on M6, on the west edge, which no strap may touch
set m6_pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ne "SIGNAL" && [[$bterm getNet] getSigType] ne "CLOCK"} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m6} {
        lappend m6_pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Windows of one M6 pitch. The mean is taken over the area outside the tiles,
# where the top's cells stand, and a window at 1.5 times that density or more
# is hot; its own area outside the tiles is what it is judged by.
set window [expr {round($m6_strap_pitch * $dbu)}]
set weight [window_weights $block $window]
set total 0.0
dict for {key value} $weight {
  set total [expr {$total + $value}]
}
set free_area [expr {double([$core dx]) * [$core dy] - $tile_area}]
set mean_density [expr {$total / $free_area}]

proc overlap {a_low a_high b_low b_high} {
  return [expr {max(0, min($a_high, $b_high) - max($a_low, $b_low))}]
}

proc open_area {x_low y_low x_high y_high} {
  set area [expr {double($x_high - $x_low) * ($y_high - $y_low)}]
  foreach tile $::tiles {
    lassign $tile t_x_low t_y_low t_x_high t_y_high
    set area [expr {$area - double([overlap $x_low $x_high $t_x_low $t_x_high]) \
      * [overlap $y_low $y_high $t_y_low $t_y_high]}]
  }
  return $area
}

set hot_ratio 1.5
set hot {}
dict for {key value} $weight {
  lassign $key column row
  set x_low [expr {[$core xMin] + $column * $window}]
  set y_low [expr {[$core yMin] + $row * $window}]
  set area [open_area $x_low $y_low [expr {min($x_low + $window, [$core xMax])}] \
    [expr {min($y_low + $window, [$core yMax])}]]
  if {$area > 0.1 * $window * $window && $value / $area >= $hot_ratio * $mean_density} {
    lappend hot $key
  }
}

# Hot windows of a row are joined into runs, and each run is cut where a
# tile stands, so that every piece lies in one channel or strip. In each
# piece the free gaps between the M6 straps and pins that cross it, the
# tiles' edges and the run's own top and bottom take a strap at their centre, of the net
# with fewer straps in the piece, the net that is not below it on a tie.
set strap_width [expr {round($m6_strap_width * $dbu)}]
set spacing [expr {round(0.6 * $dbu)}]
set added [dict create VDD 0 VSS 0]
set new_straps {}
set length 0.0
set pieces 0
foreach run [window_runs $hot 1] {
  lassign $run row first last
  set x_low [expr {[$core xMin] + $first * $window}]
  set x_high [expr {min([$core xMin] + ($last + 1) * $window, [$core xMax])}]
  set y_low [expr {[$core yMin] + $row * $window}]
  set y_high [expr {min($y_low + $window, [$core yMax])}]

  # the run cut at the tiles into horizontal pieces, each with its y range
  # free of tiles: rows of tiles leave bands, and in a band the tiles leave
  # spans of x
  set cuts [list $y_low $y_high]
  foreach tile $tiles {
    lassign $tile t_x_low t_y_low t_x_high t_y_high
    if {[overlap $x_low $x_high $t_x_low $t_x_high] == 0} continue
    foreach y [list $t_y_low $t_y_high] {
      if {$y > $y_low && $y < $y_high} { lappend cuts $y }
    }
  }
  set cuts [lsort -integer -unique $cuts]
  foreach band_low [lrange $cuts 0 end-1] band_high [lrange $cuts 1 end] {
    set spans [list [list $x_low $x_high]]
    foreach tile $tiles {
      lassign $tile t_x_low t_y_low t_x_high t_y_high
      if {[overlap $band_low $band_high $t_y_low $t_y_high] == 0} continue
      set next {}
      foreach span $spans {
        lassign $span s_low s_high
        if {$t_x_low > $s_low} { lappend next [list $s_low [expr {min($s_high, $t_x_low)}]] }
        if {$t_x_high < $s_high} { lappend next [list [expr {max($s_low, $t_x_high)}] $s_high] }
      }
      set spans $next
    }
    foreach span $spans {
      lassign $span s_low s_high
      if {$s_high - $s_low < $window / 2} continue
      incr pieces

      # occupied bands of y: the straps crossing the piece, with spacing
      set busy {}
      set count [dict create VDD 0 VSS 0]
      foreach strap $m6_straps {
        lassign $strap net m_x_low m_y_low m_x_high m_y_high
        if {[overlap $s_low $s_high $m_x_low $m_x_high] == 0} continue
        if {$m_y_high + $spacing <= $band_low || $m_y_low - $spacing >= $band_high} continue
        lappend busy [list [expr {$m_y_low - $spacing}] [expr {$m_y_high + $spacing}] [$net getName]]
        if {$m_y_low >= $band_low && $m_y_high <= $band_high} { dict incr count [$net getName] }
      }
      foreach pin $m6_pins {
        lassign $pin p_x_low p_y_low p_x_high p_y_high
        if {$p_x_high + $spacing <= $s_low || $p_x_low - $spacing >= $s_high} continue
        if {$p_y_high + $spacing <= $band_low || $p_y_low - $spacing >= $band_high} continue
        lappend busy [list [expr {$p_y_low - $spacing}] [expr {$p_y_high + $spacing}] ""]
      }
      set busy [lsort -integer -index 0 $busy]
      set from $band_low
      set below ""
      foreach slot [concat $busy [list [list $band_high $band_high ""]]] {
        lassign $slot slot_low slot_high slot_net
        if {$slot_low - $from >= $strap_width} {
          set centre [expr {($from + $slot_low) / 2}]
          if {[dict get $count VDD] != [dict get $count VSS]} {
            set name [expr {[dict get $count VDD] < [dict get $count VSS] ? "VDD" : "VSS"}]
          } else {
            set name [expr {$below eq "VSS" ? "VDD" : "VSS"}]
          }
          set net [$block findNet $name]
          set low [expr {$centre - $strap_width / 2}]
          set wire [odb::dbSWire_create $net ROUTED]
          lappend new_straps [odb::dbSBox_create $wire $m6 $s_low $low $s_high [expr {$low + $strap_width}] STRIPE]
          lappend m6_straps [list $net $s_low $low $s_high [expr {$low + $strap_width}]]
          dict incr count $name
          dict incr added $name
          set length [expr {$length + double($s_high - $s_low) / $dbu}]
          set below $name
        }
        if {$slot_net ne ""} { set below $slot_net }
        set from [expr {max($from, $slot_high)}]
      }
    }
  }
}

# vias to the M5 straps below and the M7 straps above, as in the grid
# pdngen also puts vias again on the grid's own straps, beside those it made
# before, and joins the tiles' M5 and M6 pins inside a tile, which the tile
# already does in its own layout. A new via that does not touch a local
# strap goes again.
proc via_key {box} {
  return [list [[$box getSWire] getNet] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set before [dict create]
foreach net [list $vdd $vss] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} { dict set before [via_key $box] 1 }
    }
  }
}
define_pdn_grid -existing -name local
add_pdn_connect -grid local -layers {M5 M6}
add_pdn_connect -grid local -layers {M6 M7} -cut_pitch {0.34 0.08}
pdngen
set strays {}
foreach net [list $vdd $vss] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] || [dict exists $before [via_key $box]]} continue
      set touches 0
      foreach strap $new_straps {
        if {[$box xMax] > [$strap xMin] && [$box xMin] < [$strap xMax] \
          && [$box yMax] > [$strap yMin] && [$box yMin] < [$strap yMax]} {
          set touches 1
          break
        }
      }
      if {!$touches} { lappend strays $box }
    }
  }
}
foreach box $strays {
  odb::dbSBox_destroy $box
}
puts "local grid: [llength $strays] new vias off the local straps removed"

# A strap that got no via, where neither an M5 nor an M7 strap of its net
# crosses it, goes again.
set cuts [dict create]
foreach net [list $vdd $vss] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} continue
      set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      if {[lsearch -exact {M5 M6} [[$via getBottomLayer] getName]] < 0} continue
      dict lappend cuts [$net getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set unfed 0
foreach strap $new_straps {
  set net [[$strap getSWire] getNet]
  set fed 0
  foreach cut [dict get $cuts [$net getName]] {
    lassign $cut c_x_low c_y_low c_x_high c_y_high
    if {$c_x_high > [$strap xMin] && $c_x_low < [$strap xMax] && $c_y_high > [$strap yMin] && $c_y_low < [$strap yMax]} {
      set fed 1
      break
    }
  }
  if {!$fed} {
    dict incr added [$net getName] -1
    set length [expr {$length - double([$strap getDX]) / $dbu}]
    odb::dbSBox_destroy $strap
    incr unfed
  }
}
puts "local grid: $unfed straps without a via removed"
foreach net {VDD VSS} {
  check_power_grid -net $net
}

set report [open $::env(REPORTS_DIR)/4_1_local_grid.rpt w]
puts $report [format "windows of %.3f um, mean weight %.3f per um2 outside the tiles, hot at %s times the mean: %d" \
  [expr {double($window) / $dbu}] [expr {$mean_density * $dbu * $dbu}] $hot_ratio [llength $hot]]
foreach run [window_runs $hot 1] {
  lassign $run row first last
  puts $report [format "run y %.3f to %.3f, x %.3f to %.3f um" \
    [expr {double([$core yMin] + $row * $window) / $dbu}] [expr {double([$core yMin] + ($row + 1) * $window) / $dbu}] \
    [expr {double([$core xMin] + $first * $window) / $dbu}] [expr {double([$core xMin] + ($last + 1) * $window) / $dbu}]]
}
puts $report "M6 straps added in $pieces pieces: VDD [dict get $added VDD], VSS [dict get $added VSS], [format %.1f $length] um; $unfed without a via left out"
close $report
puts "local grid: [llength $hot] hot windows, M6 straps VDD [dict get $added VDD] VSS [dict get $added VSS], [format %.1f $length] um"

write_db $build/4_1_local_grid.odb
