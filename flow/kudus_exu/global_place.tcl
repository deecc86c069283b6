source [file dirname [info script]]/open.tcl
open_top_stage $build/2_floorplan.odb
set block [ord::get_db_block]

# strips
# Dispatch steering, the mode registers and the reset synchronizer keep to the west strip, and the
# load registers to the north strip. The reset copies for the tiles stay free to sit by their tiles.
proc strip_region {block name box patterns} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  puts "$name: $count cells"
  return $group
}
set die [$block getDieArea]
set tile_box [[$block findInst u_pipe4] getBBox]
set west_group [strip_region $block west_strip [list [$die xMin] [$die yMin] [$tile_box xMin] [$die yMax]] \
  {u_steer.* u_config.* u_reset.u_sync.* u_reset.top_rst_n*}]

# Adds to a group the ungrouped gates that drive the given nets, back to registers, tiles and
# ports, and returns their count.
proc join_cone {group nets} {
  set count 0
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [$inst getGroup] ne "NULL"} continue
      $group addInst $inst
      incr count
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return $count
}

# The slot-to-queue switch has no module name after synthesis. Left free, its gates crowd the
# mouth of the centre channel, where the inner edges of u_pipe0 and u_pipe4 need every track, so
# the gates between the steering registers and the tiles' dispatch pins join the west strip.
set dispatch_nets {}
foreach tile [$block getInsts] {
  if {![[$tile getMaster] isBlock]} continue
  foreach iterm [$tile getITerms] {
    if {[string match disp_* [[$iterm getMTerm] getName]] && [$iterm isInputSignal]} {
      lappend dispatch_nets [$iterm getNet]
    }
  }
}
puts "west_strip: [join_cone $west_group $dispatch_nets] switch cells"
strip_region $block north_strip [list [$tile_box xMin] [$tile_box yMax] [$die xMax] [$die yMax]] {u_load.*}

# load port nets by column
# Each load data, wake and miss bit reaches the same pin offset in all eight tiles. Left to the
# placer, every bit runs along the centre channel, which the result and wake broadcasts already
# fill. Instead one buffer a column sits in the north strip above the pins, and the bit drops
# across the north tile on M7 to both tiles of its column. The wake and miss bits are on the load
# wake loop: with one repair buffer for a whole branch, the pin of the last tile saw up to 254 ps
# of slew (sign-off, func SS). Repair would merge the branches again, so the buffers are
# held with dont_touch. Nets and buffers take different names, because a SPEF name map that gives
# one name to both leaves the net without parasitics.
set north_group [$block findGroup north_strip]
set fanout_master [[ord::get_db] findMaster $load_fanout_buffer]
set north_y [expr {([$tile_box yMax] + [$die yMax]) / 2}]
set load_nets [dict create]
foreach tile [$block getInsts] {
  if {![[$tile getMaster] isBlock]} continue
  foreach iterm [$tile getITerms] {
    if {[regexp {^ld_(data|wake_tag|wake_valid|miss)\[} [[$iterm getMTerm] getName]]} {
      dict set load_nets [[$iterm getNet] getName] 1
    }
  }
}
set fanout_count 0
foreach name [dict keys $load_nets] {
  set net [$block findNet $name]
  set columns [dict create]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} continue
    regexp {u_pipe(\d)} [$inst getName] -> pipe
    dict lappend columns [expr {$pipe % 4}] $iterm
  }
  if {[dict size $columns] < 2} continue
  dict for {column iterms} $columns {
    set buffer [odb::dbInst_create $block $fanout_master load_fanout$fanout_count]
    set branch [odb::dbNet_create $block load_branch$fanout_count]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    set x 0
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $branch
      incr x [[$iterm getBBox] xCenter]
    }
    $buffer setLocation [expr {$x / [llength $iterms]}] $north_y
    $buffer setPlacementStatus PLACED
    $north_group addInst $buffer
    $buffer setDoNotTouch 1
    incr fanout_count
  }
}
global_connect
puts "load ports: $fanout_count column buffers on [dict size $load_nets] nets"

# speculative bits
# Each disp_wake_spec bit is the OR of its tile's wake mask. The gates sit in the centre channel
# beside the mask pins, so that one wire runs west instead of nine taps on the mask broadcast.
set dbu [$block getDbUnitsPerMicron]
set channel_low [[[$block findInst u_pipe0] getBBox] yMax]
set channel_high [$tile_box yMin]
set channel_middle [expr {($channel_low + $channel_high) / 2}]
set spec_width [expr {round($spec_region_width * $dbu)}]
for {set pipe 0} {$pipe < 8} {incr pipe} {
  set mask_x {}
  foreach iterm [[$block findInst u_pipe$pipe] getITerms] {
    if {[string match wake_out_mask* [[$iterm getMTerm] getName]]} {
      lappend mask_x [[$iterm getBBox] xCenter]
    }
  }
  set centre_x [expr {([tcl::mathfunc::min {*}$mask_x] + [tcl::mathfunc::max {*}$mask_x]) / 2}]
  if {$pipe < 4} {
    set box [list [expr {$centre_x - $spec_width / 2}] $channel_low [expr {$centre_x + $spec_width / 2}] $channel_middle]
  } else {
    set box [list [expr {$centre_x - $spec_width / 2}] $channel_middle [expr {$centre_x + $spec_width / 2}] $channel_high]
  }
  set region [odb::dbRegion_create $block spec_$pipe]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region spec_$pipe]
  set cells [join_cone $group [list [[$block findBTerm "disp_wake_spec\[$pipe\]"] getNet]]]
  puts [format "spec_%d: %d cells at x %.1f um" $pipe $cells [expr {$centre_x / double($dbu)}]]
}

# dispatch reports
# The gates between the tiles and the west report ports (tag inverters, mostly) would sit in the
# mouth of the centre channel as well, so they join the west strip.
set report_nets {}
foreach bterm [$block getBTerms] {
  if {[string match disp_* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
    lappend report_nets [$bterm getNet]
  }
}
puts "west_strip: [join_cone $west_group $report_nets] report cells"

source_repair_hooks
global_placement -timing_driven -skip_io -density $place_density

source [file dirname [info script]]/scan_stitch.tcl

write_db $build/3_1_global_place.odb
write_verilog $build/3_1_global_place.v
