# The ECO's cell swaps put onto the routed database
#
# flow/eco.tcl finds the swaps and writes them to $build/eco_swaps.txt, one
# instance and its new master per line. Each swap keeps the cell's layout,
# and the database's own master swap keeps every wire, which the resizer's
# swaps in the ECO session did not.

set build $::env(FLOW_BUILD)
read_db $build/10_1_slew_repair.odb
set block [ord::get_db_block]
set db [ord::get_db]
set stream [open $build/eco_swaps.txt]
set swapped 0
foreach line [split [read $stream] "\n"] {
  if { $line eq "" } {
    continue
  }
  if { [llength $line] != 2 } {
    utl::error FLW 110 "cannot read swap line '$line'"
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if { $inst == "NULL" || $master == "NULL" } {
    utl::error FLW 111 "cannot swap $name to $master_name"
  }
  $inst swapMaster $master
  incr swapped
}
close $stream
puts "cells swapped on the routed database: $swapped"
if { ![design_is_routed -verbose] } {
  utl::error FLW 112 "the design has unrouted nets after the swaps"
}
write_db $build/11_eco.odb
