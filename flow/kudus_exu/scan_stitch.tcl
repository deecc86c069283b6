# The top's own flops head the chains. Chain c of the south row runs from scan_in[c] through its
# share of the flops into the first tile of the row, whose scan input the netlist ties straight to
# the port. Flops go to chains by horizontal bands, south half to the south row, and each chain
# runs east along the lower half of its band and back west, to end near the tile's west edge.
set block [ord::get_db_block]
set rows {{u_pipe0 0} {u_pipe4 8}}
set row_chains [expr {$scan_chains / 2}]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [$box xCenter] [$box yCenter]]
  }
}
set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
  error "scan stitch: $flop_count scan flops for $scan_chains chains"
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chains}]
  set last [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
  set band [lrange $flops $first $last]
  set half [expr {[llength $band] / 2}]
  set outward [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set homeward [lsort -integer -decreasing -index 1 [lrange $band $half end]]
  set order [lmap entry [concat $outward $homeward] {lindex $entry 0}]

  lassign [lindex $rows [expr {$chain / $row_chains}]] head_tile first_chain
  set tile_input [[$block findInst $head_tile] findITerm "scan_in\[[expr {$chain - $first_chain}]\]"]
  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {[$tile_input getNet] ne $port_net} {
    error "scan stitch: the scan input of $head_tile for chain $chain is not on the port scan_in\[$chain\]"
  }
  $tile_input disconnect

  set previous $port_net
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }
  $tile_input connect $previous
  puts "scan stitch: chain $chain holds [llength $order] top flops, then $head_tile"
}
