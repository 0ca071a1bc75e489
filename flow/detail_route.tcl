# Detailed routing and antenna check

source flow/load.tcl
source $platform/rules.tcl
read_design $build/9_1_clock_trunks.odb
set ::clock_tree_built 1
read_constraints detail_route
set_parasitics

set block [ord::get_db_block]

# Clock trunks
# The trunk stage has routed them on M6 and M7, and the router keeps them.
source flow/clock_trunks.tcl
set held [hold_clock_trunks]
puts "clock trunk nets held: $held"

set_routing_layers -signal M2-M7 -clock [join $clock_trunk_layers -]
set_thread_count $::env(ROUTE_THREADS)
detailed_route \
  -output_drc $reports/detail_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

# Antennas
# The kit's technology LEF gives no layer an antenna rule, so the check finds
# nothing by construction. The report states how many layers carry a rule,
# so that a clean count is not mistaken for a checked one.
set antenna_layers 0
foreach layer [[[ord::get_db] getTech] getLayers] {
  if { [$layer hasDefaultAntennaRule] } {
    incr antenna_layers
  }
}
set antenna_violations [check_antennas -report_file $reports/detail_route_antenna.rpt]
if { $antenna_violations > 0 } {
  repair_antennas -iterations 3
  detailed_route \
    -output_drc $reports/detail_route_drc.rpt \
    -verbose 1
  set antenna_violations [check_antennas -report_file $reports/detail_route_antenna.rpt]
}

set released [release_clock_trunks]
puts "clock trunk nets released: $released"

if { ![design_is_routed] } {
  utl::error FLW 60 "the design has unrouted nets"
}

# Reports
set report [open $reports/detail_route_summary.rpt w]
set markers [regexp -all -line {^\s*violation type} [read_report $reports/detail_route_drc.rpt]]
puts $report "router_drc_markers $markers"
puts $report "clock_trunk_nets_held $held"
puts $report "clock_trunk_nets_released $released"
puts $report "antenna_rule_layers $antenna_layers"
puts $report "antenna_violations $antenna_violations"
close $report
puts [read_report $reports/detail_route_summary.rpt]

write_db $build/10_detail_route.odb
