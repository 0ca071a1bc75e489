# Slew repair: detailed routing of the repaired block
#
# Every wire but the clock trunks' was removed in the repair session, so
# this is the routing stage's run on the repaired placement.

source flow/load.tcl
source $platform/rules.tcl
source flow/clock_trunks.tcl
read_design $build/10_1_slew_placed.odb

set held [hold_clock_trunks]
puts "clock trunk nets held: $held"
set_routing_layers -signal M2-M7 -clock [join $clock_trunk_layers -]
set_thread_count $::env(ROUTE_THREADS)
detailed_route \
  -output_drc $reports/slew_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1
set released [release_clock_trunks]
puts "clock trunk nets released: $released"
if { ![design_is_routed -verbose] } {
  utl::error FLW 157 "the design has unrouted nets after the slew repair's routing"
}

# Antennas
# The kit gives no layer an antenna rule, which the report states.
set antenna_layers 0
foreach layer [[[ord::get_db] getTech] getLayers] {
  if { [$layer hasDefaultAntennaRule] } {
    incr antenna_layers
  }
}
set antenna_violations [check_antennas -report_file $reports/slew_route_antenna.rpt]

set markers [regexp -all -line {^\s*violation type} [read_report $reports/slew_route_drc.rpt]]
set report [open $reports/slew_route_summary.rpt w]
puts $report "router_drc_markers $markers"
puts $report "clock_trunk_nets_held $held"
puts $report "clock_trunk_nets_released $released"
puts $report "antenna_rule_layers $antenna_layers"
puts $report "antenna_violations $antenna_violations"
close $report
puts [read_report $reports/slew_route_summary.rpt]
if { $markers > 0 } {
  utl::error FLW 158 "the slew repair's routing left $markers markers"
}
write_db $build/10_1_slew_repair.odb
