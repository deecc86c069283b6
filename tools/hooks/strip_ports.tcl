#!/usr/bin/env tclsh
# Takes output ports off a flat netlist, as the equivalence proof wants them
# gone from both designs. Fails if a port is still used after its assigns go.
lassign $argv input output
set ports [lrange $argv 2 end]

set handle [open $input]
set text [read $handle]
close $handle

foreach port $ports {
  set header_pattern "(module\\s+\\S+\\s*\\()(\[^;\]*)(\\)\\s*;)"
  if {![regexp $header_pattern $text -> head list tail]} {
    error "strip_ports: no module header in $input"
  }
  set names [lmap name [split $list ,] {string trim $name}]
  set kept [lsearch -all -inline -exact -not $names $port]
  if {[llength $kept] == [llength $names]} {
    error "strip_ports: no port $port in $input"
  }
  regsub $header_pattern $text "\\1\n    [join $kept ",\n    "]\\3" text
  regsub -all -line "^\\s*output\\s+(\\\[\[0-9:\]+\\\]\\s+)?${port}\\s*;\\s*\n" $text "" text
  regsub -all -line "^\\s*assign\\s+${port}(\\\[\[0-9\]+\\\])?\\s*=.*;\\s*\n" $text "" text
  if {[regexp "\[^A-Za-z0-9_\\\\\]$port\\M" $text]} {
    error "strip_ports: $port is still connected in $input"
  }
}

set handle [open $output w]
puts -nonewline $handle $text
close $handle
