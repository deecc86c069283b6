foreach name {PLATFORM_DIR CHECK_DEF CHECK_SETTINGS CHECK_LIMITS} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL setup: $name is not set or does not exist"
    exit 1
  }
}

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(CHECK_DEF)
source $::env(CHECK_SETTINGS)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc report {ok item detail} {
  global failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

proc microns {value} {
  global dbu
  format %.2f [expr {double($value) / $dbu}]
}

# specification targets
set utilization_target 0.52
set utilization_tolerance 0.05
set chains_target 8

# outline
set width [$die dx]
set height [$die dy]
report [expr {abs($width - $height) <= 0.02 * $width}] outline \
  "die [microns $width] x [microns $height] um"

# utilization of the core by cells and taps
set cell_area 0.0
set outside {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + double([$box getDX]) * [$box getDY]}]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
}
set utilization [expr {$cell_area / (double([$core dx]) * [$core dy])}]
report [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] utilization \
  [format "%.1f%% of the core, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $utilization_target}]]
report [expr {abs($core_utilization - $utilization_target) < 1e-6}] utilization_setting \
  "flow sizes the core for [expr {100 * $core_utilization}]%"
report [expr {[llength $outside] == 0}] cells_in_core \
  "[llength $outside] cells outside the core [lrange $outside 0 4]"

# pin edges and layers
set west_patterns {disp_* scan_* clk rst_n mode_*}
set edge_layers {north {M3 M5} south {M3 M5} west {M4} east {M4}}
set misplaced {}
set wrong_layer {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set expected $inner_edge
  foreach pattern $west_patterns {
    if {[string match $pattern $name]} {
      set expected west
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set edge none
      if {[$box yMax] == [$die yMax]} { set edge north }
      if {[$box yMin] == [$die yMin]} { set edge south }
      if {[$box xMin] == [$die xMin]} { set edge west }
      if {[$box xMax] == [$die xMax]} { set edge east }
      if {$edge ne $expected} {
        lappend misplaced "$name ($edge)"
      }
      if {[[$box getTechLayer] getName] ni [dict get $edge_layers $expected]} {
        lappend wrong_layer "$name ([[$box getTechLayer] getName])"
      }
    }
  }
}
report [expr {[llength $misplaced] == 0}] pin_edges \
  "[llength $misplaced] pins off their edge (inner edge $inner_edge) [lrange $misplaced 0 4]"
report [expr {[llength $wrong_layer] == 0}] pin_layers \
  "[llength $wrong_layer] pins on a wrong layer [lrange $wrong_layer 0 4]"

# routing layers: nothing of the tile above the limit's top layer
set limits [open $::env(CHECK_LIMITS)]
regexp {top_layer\s*=\s*"(M[0-9])"} [read $limits] -> top_layer
close $limits
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set above {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend above [$net getName]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend above [$bterm getName]
      }
    }
  }
}
report [expr {[llength $above] == 0 && $max_routing_layer eq $top_layer}] routing_layers \
  "flow routes up to $max_routing_layer, [llength [lsort -unique $above]] nets or pins above $top_layer"

# M6 bands: a third of the tracks, clear of supply straps
set m6 [$tech findLayer M6]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6} {
    lappend bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set tracks [[$block findTrackGrid $m6] getGridY]
set reserved 0
foreach track $tracks {
  foreach band $bands {
    lassign $band x0 y0 x1 y1
    if {$track >= $y0 && $track <= $y1 && $x0 <= [$die xMin] && $x1 >= [$die xMax]} {
      incr reserved
      break
    }
  }
}
set share [expr {double($reserved) / max(1, [llength $tracks])}]
report [expr {$share >= 1.0 / 3 - 0.01}] m6_keepout \
  [format "%d of %d M6 tracks in %d full-width bands (%.1f%%)" $reserved [llength $tracks] [llength $bands] [expr {100 * $share}]]
set crossing 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m6} continue
      foreach band $bands {
        lassign $band x0 y0 x1 y1
        if {[$box yMin] < $y1 && [$box yMax] > $y0 && [$box xMin] < $x1 && [$box xMax] > $x0} {
          incr crossing
        }
      }
    }
  }
}
report [expr {$crossing == 0}] m6_straps "$crossing M6 supply shapes inside the bands"

# scan chains, traced from each scan input through buffers and inverters
proc scan_successors {net} {
  set nets [list $net]
  set next {}
  for {set index 0} {$index < [llength $nets] && $index < 200} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend next $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [list $next $nets]
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
set chain_count 0
set chain_faults {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$chain\] missing"
    continue
  }
  set net [$bterm getNet]
  set last ""
  while {1} {
    lassign [scan_successors $net] next reached
    if {[llength $next] != 1} break
    set next [lindex $next 0]
    if {[dict get $scan_flops [$next getName]]} {
      lappend chain_faults "chain $chain loops at [$next getName]"
      break
    }
    dict set scan_flops [$next getName] 1
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {[llength $next] > 1} {
    lappend chain_faults "chain $chain forks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
  } elseif {$port eq "NULL" || [$port getNet] ni $reached} {
    lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
  } elseif {$last ne "" && [string match $sync_first_stage_pattern [$last getName]]} {
    lappend chain_faults "chain $chain ends on synchronizer stage [$last getName]"
  } else {
    incr chain_count
  }
}
set loose [llength [lmap {name seen} $scan_flops {expr {$seen ? [continue] : $name}}]]
report [expr {$chain_count == $chains_target && $scan_chains == $chains_target && $loose == 0 && [llength $chain_faults] == 0}] \
  scan_chains "$chain_count of $chains_target chains whole, [dict size $scan_flops] scan flops, $loose on no chain [lrange $chain_faults 0 3]"

if {$failures > 0} {
  puts "floorplan check: $failures items failed"
  exit 1
}
puts "floorplan check: all items passed"
