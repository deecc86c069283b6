set failures {}
set label [lmap name {FLAT_MODE FLAT_CORNER} { expr {[info exists ::env($name)] ? $::env($name) : "?"} }]
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}
proc finish {} {
  global failures
  if {[llength $failures]} {
    puts "FLAT FAIL ($::label): [llength $failures] failures"
    exit 1
  }
  puts "FLAT PASS ($::label)"
  exit 0
}

if {[catch {
  set corner $::env(FLAT_CORNER)
  set sdc $::env(FLAT_SDC)
  set mode $::env(FLAT_MODE)
  lassign [split $::env(FLAT_TOP) :] top_netlist top_spef
  lassign [split $::env(FLAT_TILE) :] tile_netlist tile_spef
  set report $::env(FLAT_REPORT)
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  foreach file [list $top_netlist $top_spef $tile_netlist $tile_spef $sdc] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }

  # cells at the corner, all three thresholds
  # The kit holds two releases of some libraries at FF, so each group is read by the date that
  # the layout flow reads.
  foreach vt {LVT RVT SLVT} {
    foreach {group date} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
      set libs [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
      if {[llength $libs] != 1} {
        error "no single $group $vt library at $corner"
      }
      read_liberty [lindex $libs 0]
    }
  }

  read_verilog $tile_netlist
  read_verilog $top_netlist
  link_design kudus_exu

  # parasitics, the tile's once for every copy
  read_spef $top_spef
  foreach tile [lsort -dictionary [lmap cell [get_cells u_pipe*] { get_full_name $cell }]] {
    read_spef -path $tile $tile_spef
  }

  set ::clock_tree_built 1
  read_sdc $sdc
} message]} {
  fail "setup: $message"
  finish
}

# every loaded net must carry parasitics
# An output left open (a carry out, say) is listed as unannotated too. It has no wire, so only
# drivers with a load count.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.(.*?)Found} $annotation -> listed names]} {
  fail "annotation: no count in the report"
} else {
  set unannotated {}
  foreach name [string trim $names] {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
      lappend unannotated $name
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
      + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
      lappend unannotated $name
    }
  }
  if {[llength $unannotated]} {
    fail "annotation: [llength $unannotated] loaded nets without parasitics: [lrange $unannotated 0 9]"
  }
}

set out [open $report w]
puts $out "mode $mode, corner $corner"
puts $out $annotation
close $out

# Every path decides, the port paths included. The SDC's port delays count from the mean clock
# arrival at the registers (its at_mean_arrival), which in this session takes in the tiles'
# registers as well, as the interface defines it; sign-off times the ports on the tiles' views,
# where only the top's own registers count.
# The search gives the worst path of each path group (the reset's bound has a group of its own), so
# the worst of those is taken.
proc worst_path {side args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side {*}$args] {
    if {$worst eq "" || [$path slack] < [$worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    error "no $side path $args"
  }
  return $worst
}
proc path_line {path} {
  format "%.1f ps, %s to %s" [sta::time_sta_ui [$path slack]] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]
}
set summary {}
if {[catch {
  set reference_clock [expr {$mode eq "shift" ? "scan_clk" : "clk"}]
  set reference [mean_clock_arrival $reference_clock]
  if {$reference <= 0} {
    error "no clock arrival at the registers of $reference_clock"
  }
  lappend summary [format "reference: mean arrival of %s at the registers, tiles included, %.1f ps" \
    $reference_clock $reference]
  foreach side {max min} check {setup hold} {
    set all [worst_path $side]
    foreach {kind arguments} [list {all paths} {} {paths between registers} \
      [list -from [all_registers -clock_pins] -to [all_registers -data_pins]] \
      {paths from inputs} [list -from [all_inputs -no_clocks]] {paths to outputs} [list -to [all_outputs]]] {
      lappend summary "$check worst on $kind: [path_line [worst_path $side {*}$arguments]]"
    }
    lappend summary [format "$check total negative slack %.1f ps" [total_negative_slack -$side]]
    set slack [sta::time_sta_ui [$all slack]]
    set design_slack [worst_slack -$side]
    if {abs($slack - $design_slack) > 0.05} {
      error "$check: the worst path found ([path_line $all]) is not the design's worst slack ($design_slack ps)"
    }
    if {$slack < 0} {
      fail "$check: worst slack [path_line $all]"
    }
  }
} message]} {
  fail "paths: $message"
}
puts [join $summary \n]

if {[catch {
  # loops between tiles
  # Each tile's RS1 feeds the crossbar of every other tile in the next cycle, and each grant register
  # wakes the queues of every other tile. Both run from one copy of the tile to another, and each is
  # checked for setup and hold. They are functional paths, so shift mode, where every flop takes its
  # scan input, leaves them out.
  set tiles [lsort -dictionary [lmap cell [get_cells u_pipe*] { get_full_name $cell }]]
  set loops {}
  if {$mode eq "func"} {
    set loops {
      result {u_result.result_data*} {u_result.result_data*}
      wake {u_iq.*grant_q*} {u_iq.grant_q*}
    }
  }
  foreach {loop launch capture} $loops {
    set worst ""
    foreach tile $tiles {
      set sources [get_pins $tile/$launch/CLK]
      set sinks {}
      foreach other $tiles {
        if {$other ne $tile} {
          lappend sinks {*}[get_pins $other/$capture/D]
        }
      }
      if {![llength $sources] || ![llength $sinks]} {
        fail "$loop: no registers found in $tile"
        continue
      }
      foreach side {max min} {
        set path [lindex [find_timing_paths -path_delay $side -from $sources -to $sinks] 0]
        if {$path eq ""} {
          fail "$loop: no $side path from $tile"
          continue
        }
        set slack [sta::time_sta_ui [$path slack]]
        set line [format "%s %s from %s: %.1f ps, %s to %s" $loop [expr {$side eq "max" ? "setup" : "hold"}] \
          $tile $slack [get_full_name [get_property $path startpoint]] \
          [get_full_name [get_property $path endpoint]]]
        puts $line
        set out [open $report a]
        puts $out $line
        close $out
        if {$side eq "max" && ($worst eq "" || $slack < $worst_slack)} {
          set worst $path
          set worst_slack $slack
        }
        if {$slack < 0} {
          fail "$loop: [expr {$side eq "max" ? "setup" : "hold"}] slack $slack ps from $tile"
        }
      }
    }
    if {$worst ne ""} {
      set out [open $report a]
      puts $out "\nworst $loop loop"
      close $out
      report_checks -path_delay max -from [get_property $worst startpoint] -to [get_property $worst endpoint] \
        -format full_clock_expanded -fields {slew cap fanout} >> $report
    }
  }

  # clock arrival at the tiles' registers and at the top's own
  with_output_to_variable latency { report_clock_latency }
  set out [open $report a]
  puts $out "\n$latency"
  close $out
  report_clock_skew >> $report
  report_clock_skew -hold >> $report

  report_checks -path_delay max -group_path_count 10 -format end >> $report
  report_checks -path_delay min -group_path_count 10 -format end >> $report
  report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} >> $report
  report_checks -path_delay min -format full_clock_expanded >> $report

  set out [open $report a]
  puts $out [join $summary \n]
  close $out
} message]} {
  fail "reports: $message"
}

# top cells on register paths short of the margin, for the layout's flat ECO
if {[info exists ::env(FLAT_ECO_CELLS)] && [catch {
  set cells {}
  foreach path [find_timing_paths -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -group_path_count 200 -endpoint_path_count 1 -slack_max $::env(FLAT_ECO_MARGIN)] {
    foreach point [get_property $path points] {
      set name [get_full_name [get_cells -of_objects [get_property $point pin]]]
      if {[string first / $name] < 0} {
        dict set cells $name [sta::time_sta_ui [$path slack]]
      }
    }
  }
  set out [open $::env(FLAT_ECO_CELLS) w]
  dict for {name slack} $cells {
    puts $out "$name $slack"
  }
  close $out
  puts "flat eco: [dict size $cells] top cells on paths short of $::env(FLAT_ECO_MARGIN) ps"
} message]} {
  fail "eco cells: $message"
}
finish
