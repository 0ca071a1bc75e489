# Release 1.1 ECO: detailed routing of the nets that the patch changed

source flow/load.tcl
source $platform/rules.tcl
read_design $build/12_stale_history.odb
set block [ord::get_db_block]

# Wiring before the router
# Every shape of every net is kept, so that any net that the router touches
# beyond the patch is seen. The trunk stage's procedure lists a wire's
# shapes.
source flow/clock_trunks.tcl
proc wire_key { net } {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return none
  }
  return [lsort [trunk_wire_shapes $wire]]
}
set stream [open $build/stale_history_nets.txt]
set planned [split [string trim [read $stream]] \n]
close $stream
set keys [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    dict set keys [$net getName] [wire_key $net]
  }
}

# Clock trunks
# Held as fixed shapes, as in the release 1.0 routing stage.
set held [hold_clock_trunks]
puts "clock trunk nets held: $held"

set_routing_layers -signal M2-M7 -clock [join $clock_trunk_layers -]
detailed_route \
  -output_drc $reports/stale_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

set antenna_layers 0
foreach layer [[[ord::get_db] getTech] getLayers] {
  if { [$layer hasDefaultAntennaRule] } {
    incr antenna_layers
  }
}
set antenna_violations [check_antennas -report_file $reports/stale_route_antenna.rpt]

set released [release_clock_trunks]
puts "clock trunk nets released: $released"
if { ![design_is_routed -verbose] } {
  utl::error ECO 20 "the design has unrouted nets"
}

# Nets the router changed
set rerouted {}
set beyond {}
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { [dict exists $keys $name] && [dict get $keys $name] eq [wire_key $net] } {
    continue
  }
  lappend rerouted $name
  if { [lsearch -exact $planned $name] < 0 } {
    lappend beyond $name
  }
}
set missing 0
foreach name $planned {
  if { [lsearch -exact $rerouted $name] < 0 } {
    puts "planned net without new wiring: $name"
    incr missing
  }
}

set report [open $reports/stale_route_summary.rpt w]
set markers [regexp -all -line {^\s*violation type} [read_report $reports/stale_route_drc.rpt]]
puts $report "router_drc_markers $markers"
puts $report "nets_planned [llength $planned]"
puts $report "nets_rerouted [llength $rerouted]"
puts $report "nets_rerouted_beyond_plan [llength $beyond] $beyond"
puts $report "planned_nets_without_wiring $missing"
puts $report "clock_trunk_nets_held $held"
puts $report "clock_trunk_nets_released $released"
puts $report "antenna_rule_layers $antenna_layers"
puts $report "antenna_violations $antenna_violations"
close $report
puts [read_report $reports/stale_route_summary.rpt]
if { $markers > 0 || $missing > 0 || [llength $beyond] > 0 } {
  utl::error ECO 21 "routing left $markers markers, $missing planned nets without wiring and\
    [llength $beyond] nets rerouted beyond the plan"
}

# The finish stage of release 1.0 reads the routed database by this name.
write_db $build/11_eco.odb
