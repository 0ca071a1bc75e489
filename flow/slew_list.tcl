# Pins over their slew or capacitance limit on an extracted routed block,
# and the nets that they sit on
#
#   SLEW_DB=database SLEW_TAG=name openroad flow/slew_list.tcl
#
# The extractor rewrites the wires that it reads (see the ECO stage), so
# this session only writes the report and the list, and the database that
# it read stays as it was. The list, $build/slew_nets_TAG.txt, has one net
# a line: its name as the timer gives it, the number of pins over a limit
# at any corner, and the worst slew in ps.

source flow/load.tcl
source $platform/rules.tcl
set tag $::env(SLEW_TAG)
read_design $::env(SLEW_DB)
set ::clock_tree_built 1
read_constraints slew_$tag

set report $reports/slew_repair_violators_$tag.rpt
report_check_types -max_slew -max_capacitance -violators -digits 1 > $report

# Each line of the report's tables is a pin, its limit, its value and its
# slack. A line that names a pin and does not parse stops the session, so
# that no violator is dropped unseen.
set nets [dict create]
set pins 0
set section ""
foreach line [split [read_report $report] "\n"] {
  if { [regexp {^max (slew|capacitance)} $line -> section] } {
    continue
  }
  if { ![string match *VIOLATED* $line] } {
    continue
  }
  if { ![regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)} $line -> name limit value slack] } {
    utl::error FLW 150 "cannot read violator line '$line' in $report"
  }
  set pin [get_pins -quiet $name]
  if { [llength $pin] == 0 } {
    set pin [get_ports -quiet $name]
  }
  if { [llength $pin] == 0 } {
    utl::error FLW 151 "violator $name in $report is neither a pin nor a port"
  }
  set net [get_full_name [get_nets -of_objects $pin]]
  incr pins
  if { ![dict exists $nets $net] } {
    dict set nets $net [list 0 0.0]
  }
  lassign [dict get $nets $net] count worst
  if { $section eq "slew" } {
    set worst [expr { max($worst, $value) }]
  }
  dict set nets $net [list [expr { $count + 1 }] $worst]
}

set stream [open $build/slew_nets_$tag.txt w]
dict for {net entry} $nets {
  puts $stream [list $net {*}$entry]
}
close $stream
puts "slew list $tag: $pins violator lines on [dict size $nets] nets"
