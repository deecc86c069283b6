# Hot windows of the placed cells, shared by the tile's and the top's local
# grid stages.

# Each cell counts its drive strength, a clock tree buffer twice since it
# switches on both edges, a flop 2 for its clock pin, and a gate that is not
# a buffer or inverter half. On run 43's routed tile under the virus these
# weights followed sign-off's power per 5 um window with a correlation of
# 0.85, where the timer's own estimate from port activity gave 0.6.
proc switching_weight {inst} {
  set master [$inst getMaster]
  set drive 1.0
  if {[regexp {x(p?)(\d+)[a-z]*_ASAP7} [$master getName] -> fraction digits]} {
    set drive [expr {$fraction eq "p" ? double("0.$digits") : double($digits)}]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return [expr {2 * $drive}]
    }
  }
  if {[$master isSequential]} {
    return 2.0
  }
  if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
    return $drive
  }
  return [expr {$drive / 2}]
}

# Summed weight of the standard cells in each square window of the core,
# keyed by {column row} counted from the core's lower left corner.
proc window_weights {block window} {
  set core [$block getCoreArea]
  set weight [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    set key [list [expr {([$box xCenter] - [$core xMin]) / $window}] [expr {([$box yCenter] - [$core yMin]) / $window}]]
    if {![dict exists $weight $key]} {
      dict set weight $key 0.0
    }
    dict set weight $key [expr {[dict get $weight $key] + [switching_weight $inst]}]
  }
  return $weight
}

# Windows joined into runs of consecutive keys: with axis 0 the runs go
# along a column ({column first_row last_row}), with axis 1 along a row
# ({row first_column last_column}).
proc window_runs {keys axis} {
  set along [expr {1 - $axis}]
  set runs {}
  foreach line [lsort -integer -unique [lmap key $keys {lindex $key $axis}]] {
    set steps [lsort -integer [lmap key $keys {
      if {[lindex $key $axis] != $line} continue
      lindex $key $along
    }]]
    set first [lindex $steps 0]
    set last $first
    foreach step [lrange $steps 1 end] {
      if {$step == $last + 1} {
        set last $step
        continue
      }
      lappend runs [list $line $first $last]
      set first $step
      set last $step
    }
    lappend runs [list $line $first $last]
  }
  return $runs
}
