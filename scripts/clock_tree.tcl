set platform_dir $::env(PLATFORM_DIR)
set corner $::env(CHECK_CORNER)
set max_skew $::env(CHECK_MAX_SKEW)
set max_insertion $::env(CHECK_MAX_INSERTION)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {LVT RVT SLVT} {
  foreach {group date} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
    read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
  }
}
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
}
set_propagated_clock [all_clocks]

# Each register's insertion delay is taken midway between its early and
# late arrival, as port budgets are counted from their mean.
set count 0
set total 0.0
set untreed {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set net [get_nets -of_objects $pin]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  set tree_driver [expr {[llength $drivers] == 1
    && [regexp {^(BUF|INV|CKINV)} [get_property [get_lib_cells -of_objects [get_cells -of_objects $drivers]] name]]}]
  if {!$tree_driver} {
    lappend untreed [get_full_name $pin]
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    continue
  }
  set arrival [expr {($late + $early) / 2.0}]
  if {$count == 0 || $arrival < $earliest} {
    set earliest $arrival
    set earliest_pin [get_full_name $pin]
  }
  if {$count == 0 || $arrival > $latest} {
    set latest $arrival
    set latest_pin [get_full_name $pin]
  }
  set total [expr {$total + $arrival}]
  incr count
}
if {$count == 0} {
  puts "FAIL clock_tree: no register has a clock arrival"
  exit 1
}

set skew [expr {$latest - $earliest}]
set mean [expr {$total / $count}]
puts [format "clock_tree %s: %d registers, insertion %.1f ps mean, %.1f to %.1f ps" \
  $corner $count $mean $earliest $latest]
puts [format "clock_tree %s: skew %.1f ps, from %s to %s" $corner $skew $earliest_pin $latest_pin]

set failed 0
if {[llength $untreed] > 0} {
  puts "FAIL clock_tree $corner: [llength $untreed] registers hang on no tree buffer, such as [lindex $untreed 0]"
  set failed 1
}
if {$skew > $max_skew} {
  puts [format "FAIL clock_skew %s: %.1f ps, limit %s ps" $corner $skew $max_skew]
  set failed 1
}
if {$latest > $max_insertion} {
  puts [format "FAIL clock_insertion %s: %.1f ps, limit %s ps" $corner $latest $max_insertion]
  set failed 1
}
if {$failed} {
  exit 1
}
puts "PASS clock_tree $corner"
