# Stitches the SDFH flops into scan chains by location. Flops are cut into
# horizontal bands of equal count, one a chain; a chain runs east along the
# lower half of its band and back west along the upper half, so both of its
# ends lie near the west edge, where the scan ports are.
set block [ord::get_db_block]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [$box xCenter] [$box yCenter]]
  }
}
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
  error "scan stitch: $flop_count scan flops for $scan_chains chains"
}
set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chains}]
  set last [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
  set band [lrange $flops $first $last]
  set half [expr {[llength $band] / 2}]
  set outward [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set homeward [lsort -integer -decreasing -index 1 [lrange $band $half end]]
  set order [lmap entry [concat $outward $homeward] {lindex $entry 0}]

  # a chain must not end on the first stage of a synchronizer
  set tail [expr {[llength $order] - 1}]
  while {$tail > 0 && [string match $sync_first_stage_pattern [[lindex $order $tail] getName]]} {
    incr tail -1
  }
  if {$tail != [llength $order] - 1} {
    set order [concat [lrange $order 0 $tail-1] [lrange $order $tail+1 end] [list [lindex $order $tail]]]
  }

  set previous [port_net $block "scan_in\[$chain\]"]
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [output_net $block $inst]
  }

  # the scan output leaves its tie cell for the last flop of the chain
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$bterm getNet]
  $bterm disconnect
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set iterms [$old_net getITerms]
    if {[llength $iterms] == 1} {
      set tie [[lindex $iterms 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$old_net getITerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  $bterm connect $previous
  puts "scan stitch: chain $chain holds [llength $order] flops, ends on [[lindex $order end] getName]"
}
