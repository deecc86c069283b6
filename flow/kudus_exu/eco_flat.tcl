# Flat ECO: the top's cells on register paths that flat timing of both levels finds short of the
# margin are sized up two steps in their family, and their nets are routed again. Repair on the
# tiles' views reads those paths met, since a view leaves the capture tile's own tree underated.
source [file dirname [info script]]/open_corners.tcl
source [file dirname [info script]]/report.tcl
open_top_corners $build/5_4_eco_shift.odb none 1
set block [ord::get_db_block]

set names {}
set list [open $::env(ECO_CELLS)]
foreach line [split [read $list] \n] {
  if {[llength $line] >= 1} {
    lappend names [lindex $line 0]
  }
}
close $list

proc next_size {master steps} {
  if {![regexp {^([A-Z]+)(x[0-9p]+f?)(_ASAP7_75t_[A-Z]+)$} $master -> family size flavor]} {
    return ""
  }
  if {![dict exists $::eco_sizes $family]} {
    return ""
  }
  set sizes [dict get $::eco_sizes $family]
  set index [lsearch -exact $sizes $size]
  if {$index < 0} {
    return ""
  }
  set index [expr {min($index + $steps, [llength $sizes] - 1)}]
  return $family[lindex $sizes $index]$flavor
}

set changed {}
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "flat eco: no cell $name in the routed top"
  }
  set master [[$inst getMaster] getName]
  set bigger [next_size $master $eco_size_steps]
  if {$bigger eq "" || $bigger eq $master} {
    puts "flat eco: $name ($master) left as it is"
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster $bigger]
  lappend changed $inst
  puts "flat eco: $name $master to $bigger"
}

foreach inst [$block getInsts] {
  if {[lsearch -exact $changed $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "flat eco: [llength $changed] cells sized up, [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $reports/5_5_eco_flat_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
if {[info exists ::env(PNR_TOP_ROUTE_HOOK)]} {
  source $::env(PNR_TOP_ROUTE_HOOK)
}
check_placement -verbose
global_connect

write_db $build/5_5_eco_flat.odb
