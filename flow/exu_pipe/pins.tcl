set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc port_width {name} {
  global block
  set bits [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] "$name\\\[*"]]
  if {$bits == 0} {
    error "pins: no port $name"
  }
  return $bits
}

proc bus {name first count} {
  set bits {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Free places on one layer along an edge: every other track, clear of the corners.
proc edge_slots {layer along low high} {
  global block pin_corner_margin dbu
  set grid [$block findTrackGrid $layer]
  set tracks [expr {$along eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set margin [expr {round($pin_corner_margin * $dbu)}]
  set slots {}
  foreach track $tracks {
    if {$track >= $low + $margin && $track <= $high - $margin} {
      lappend slots $track
    }
  }
  return [lmap {track skip} $slots {set track}]
}

# Spreads the pins evenly over the slots, in order.
proc place_edge {pins slots edge} {
  global block die dbu pin_depth tech
  set slots [lsort -integer -index 0 $slots]
  set pin_count [llength $pins]
  set slot_count [llength $slots]
  if {$pin_count > $slot_count} {
    error "pins: $pin_count pins for $slot_count places on the $edge edge"
  }
  set depth [expr {$pin_depth * $dbu}]
  for {set index 0} {$index < $pin_count} {incr index} {
    lassign [lindex $slots [expr {$index * $slot_count / $pin_count}]] place layer_name
    set width [[$tech findLayer $layer_name] getWidth]
    switch $edge {
      north {
        set location [list [expr {double($place) / $dbu}] [expr {([$die yMax] - $depth / 2) / $dbu}]]
        set size [list [expr {double($width) / $dbu}] $pin_depth]
      }
      south {
        set location [list [expr {double($place) / $dbu}] [expr {([$die yMin] + $depth / 2) / $dbu}]]
        set size [list [expr {double($width) / $dbu}] $pin_depth]
      }
      west {
        set location [list [expr {([$die xMin] + $depth / 2) / $dbu}] [expr {double($place) / $dbu}]]
        set size [list $pin_depth [expr {double($width) / $dbu}]]
      }
    }
    place_pin -pin_name [lindex $pins $index] -layer $layer_name -location $location -pin_size $size
  }
}

set others [port_width wake_in_valid]
set load_ports [port_width ld_wake_valid]
set read_ports [port_width rf_rd_valid]
set tag_width [port_width wake_out_tag]
set mask_width [port_width wake_out_mask]
set data_width [port_width res_out_data]
set flag_width [port_width res_out_flags]

# inner edge: control from west to east, then the datapath bit by bit
set control [list wake_out_valid {*}[bus wake_out_tag 0 $tag_width] {*}[bus wake_out_mask 0 $mask_width]]
for {set other 0} {$other < $others} {incr other} {
  lappend control "wake_in_valid\[$other\]" {*}[bus wake_in_tag [expr {$tag_width * $other}] $tag_width] \
    {*}[bus wake_in_mask [expr {$mask_width * $other}] $mask_width]
}
for {set port 0} {$port < $load_ports} {incr port} {
  lappend control "ld_wake_valid\[$port\]" {*}[bus ld_wake_tag [expr {$tag_width * $port}] $tag_width] \
    "ld_miss\[$port\]"
}
lappend control {*}[bus rf_rd_valid 0 $read_ports] {*}[bus rf_rd_tag 0 [expr {$tag_width * $read_ports}]] \
  rf_wb_valid {*}[bus rf_wb_tag 0 $tag_width]

# Each data bit is one slice: own result, the other pipes' results, the load
# returns, the register reads and the write-back. Every tile has the same slice
# order, so bit b of every pipe's result meets the top at one offset.
set datapath {}
foreach {data width} [list data $data_width flags $flag_width] {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend datapath "res_out_$data\[$bit\]"
    for {set other 0} {$other < $others} {incr other} {
      lappend datapath "res_in_$data\[[expr {$width * $other + $bit}]\]"
    }
    if {$data eq "data"} {
      for {set port 0} {$port < $load_ports} {incr port} {
        lappend datapath "ld_data\[[expr {$width * $port + $bit}]\]"
      }
    }
    for {set port 0} {$port < $read_ports} {incr port} {
      lappend datapath "rf_rd_$data\[[expr {$width * $port + $bit}]\]"
    }
    lappend datapath "rf_wb_$data\[$bit\]"
  }
}

set inner_slots {}
foreach layer_name {M3 M5} {
  foreach place [edge_slots [$tech findLayer $layer_name] x [$die xMin] [$die xMax]] {
    lappend inner_slots [list $place $layer_name]
  }
}
place_edge [concat $control $datapath] $inner_slots $inner_edge

# west edge, south to north, with the clock near the middle
set chains [port_width scan_in]
set uop_half [expr {[port_width disp_uop] / 2}]
set west [list {*}[bus scan_in 0 $chains] {*}[bus scan_out 0 $chains] scan_en mode_queue_disable mode_in_order \
  {*}[bus disp_uop 0 $uop_half] clk rst_n disp_valid {*}[bus disp_uop $uop_half $uop_half] disp_credit]
set west_slots [lmap place [edge_slots [$tech findLayer M4] y [$die yMin] [$die yMax]] {list $place M4}]
place_edge $west $west_slots west

# every port must have a place
set unplaced [lmap bterm [$block getBTerms] {
  expr {[llength [$bterm getBPins]] == 0 ? [$bterm getName] : [continue]}
}]
if {[llength $unplaced] > 0} {
  error "pins: no place for [join $unplaced {, }]"
}
