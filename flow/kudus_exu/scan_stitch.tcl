# The top's own flops end the chains. Chain c of the south row runs from scan_in[c] through the
# four tiles of the row, as the netlist wires them, and then from the last tile's scan output
# through its share of the top's flops to scan_out[c]. The tiles' scan inputs thus stay on the
# nets that the netlist gives them, and only the top's scan outputs change, which are inserted
# ports. A buffer at the last flop drives the port, so that the port keeps its own net.
# Flops go to chains by horizontal bands, south half to the south row. The last tile of a row
# sits at the east end and the scan outputs at the west edge, so each chain runs west along its
# band.
set block [ord::get_db_block]
set rows {{u_pipe3 0} {u_pipe7 8}}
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
  set order [lmap entry [lsort -integer -decreasing -index 1 $band] {lindex $entry 0}]

  lassign [lindex $rows [expr {$chain / $row_chains}]] tail_tile first_chain
  set tile_output [[$block findInst $tail_tile] findITerm "scan_out\[[expr {$chain - $first_chain}]\]"]
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  if {[$tile_output getNet] ne $port_net} {
    error "scan stitch: the scan output of $tail_tile for chain $chain is not on the port scan_out\[$chain\]"
  }
  $tile_output disconnect
  set previous [odb::dbNet_create $block "scan_tail_$chain"]
  $tile_output connect $previous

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
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] "scan_out_buffer_$chain"]
  $buffer setLocation {*}[[lindex $order end] getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  puts "scan stitch: chain $chain runs through $tail_tile, then [llength $order] top flops"
}
