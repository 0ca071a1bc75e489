# Release 1.2 ECO: detailed routing of the tie and revision nets

source flow/load.tcl
source $platform/rules.tcl
source flow/clock_trunks.tcl
set input_db $::env(ROUTE_INPUT)
set planned_list $::env(ROUTE_PLANNED)
set prefix $::env(ROUTE_PREFIX)
read_design $input_db
set block [ord::get_db_block]

# Wiring before the router
# Every shape of every net is kept, so that any net that the router touches
# beyond the plan is seen.
proc wire_key { net } {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return none
  }
  return [lsort [trunk_wire_shapes $wire]]
}
set stream [open $planned_list]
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

# The start nets' guides reach M7, so the router keeps M7. A new net on
# M7 stops the session below, and the rule check finds any rerouted start
# net on a reserved track.
set_routing_layers -signal M2-M7 -clock [join $clock_trunk_layers -]
detailed_route \
  -output_drc $reports/${prefix}_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

set antenna_violations [check_antennas -report_file $reports/${prefix}_route_antenna.rpt]
set released [release_clock_trunks]
puts "clock trunk nets released: $released"
if { ![design_is_routed -verbose] } {
  utl::error ECO 20 "the design has unrouted nets"
}

# Nets the router changed, and M7 on any new one
# The router may move a few start nets beside the new cells, up to the
# plan's bound. One slot clock leaf was moved in every trial, wherever the
# spares sat, so leaf nets are allowed and listed; the trunks are held.
set beyond_limit $::env(ROUTE_BEYOND_MAX)
set rerouted {}
set beyond {}
set beyond_clock {}
set m7_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set key [wire_key $net]
  if { [dict exists $keys $name] && [dict get $keys $name] eq $key } {
    continue
  }
  lappend rerouted $name
  if { [lsearch -exact $planned $name] < 0 } {
    lappend beyond $name
    set clock [expr { [$net getSigType] eq "CLOCK" || [string match clknet* $name] }]
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getSigType] eq "CLOCK" } {
        set clock 1
      }
    }
    if { $clock } {
      lappend beyond_clock $name
    }
  }
  if { ([string match spare_* $name] || [string match revision_* $name]) && $key ne "none"
       && [lsearch -exact -index 0 $key M7] >= 0 } {
    lappend m7_nets $name
  }
}
set missing 0
foreach name $planned {
  if { [lsearch -exact $rerouted $name] < 0 } {
    puts "planned net without new wiring: $name"
    incr missing
  }
}

set report [open $reports/${prefix}_route_summary.rpt w]
set markers [regexp -all -line {^\s*violation type} [read_report $reports/${prefix}_route_drc.rpt]]
puts $report "router_drc_markers $markers"
puts $report "nets_planned [llength $planned]"
puts $report "nets_rerouted [llength $rerouted]"
puts $report "nets_rerouted_beyond_plan [llength $beyond] $beyond"
puts $report "clock_nets_rerouted_beyond_plan [llength $beyond_clock] $beyond_clock"
puts $report "beyond_plan_limit $beyond_limit"
puts $report "planned_nets_without_wiring $missing"
puts $report "new_nets_on_M7 [llength $m7_nets] $m7_nets"
puts $report "clock_trunk_nets_held $held"
puts $report "clock_trunk_nets_released $released"
puts $report "antenna_violations $antenna_violations"
close $report
puts [read_report $reports/${prefix}_route_summary.rpt]
if { $markers > 0 || $missing > 0 || [llength $beyond] > $beyond_limit || [llength $m7_nets] > 0 } {
  utl::error ECO 21 "routing left $markers markers, $missing planned nets without wiring,\
    [llength $beyond] nets rerouted beyond the plan ([llength $beyond_clock] clock nets) and\
    [llength $m7_nets] new nets on M7"
}

# The finish stage of release 1.0 reads the routed database by this name.
write_db $build/11_eco.odb
