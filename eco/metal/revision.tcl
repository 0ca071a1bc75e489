# Metal-only trial on release 1.2: revision bit 0 moved to its TIEHI cell,
# on the final database with fill

source flow/load.tcl
source $platform/rules.tcl
source flow/clock_trunks.tcl
read_design $::env(METAL_START)
set block [ord::get_db_block]
set bit $::env(METAL_BIT)

# Base layers before the change
proc cell_key { inst } {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [cell_key $inst]
}

proc wire_key { net } {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return none
  }
  return [lsort [trunk_wire_shapes $wire]]
}
set keys [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    dict set keys [$net getName] [wire_key $net]
  }
}

# The bit's cells, by query
# The OR gate is the driver of the response register's D pin, and the
# cell that now drives its A2 pin is one cell of the bit's tie pair. The
# other cell of the pair has the OR gate's bit in its name and the other
# value, and its output must be open.
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  utl::error ECO 30 "net [$net getName] has no driver"
}

set flop [$block findInst [format {u_ring/response_shift\[%d\]$_DFFE_PP_} [expr { 8 + $bit }]]]
if { $flop == "NULL" } {
  utl::error ECO 31 "response register bit [expr { 8 + $bit }] not found"
}
set or_gate [[driver_of [[$flop findITerm D] getNet]] getInst]
if { ![regexp {^revision_or_(\d+)$} [$or_gate getName] -> or_bit] || $or_bit != $bit
     || [[$or_gate getMaster] getName] ne "AO21x1_ASAP7_75t_L" } {
  utl::error ECO 32 "the D pin of [$flop getName] is not driven by the revision OR gate of bit $bit"
}
set value_net [[$or_gate findITerm A2] getNet]
set old_driver [driver_of $value_net]
set old_tie [$old_driver getInst]
set old_master [[$old_tie getMaster] getName]
set pair {
  TIELOx1_ASAP7_75t_L {TIEHIx1_ASAP7_75t_L H revision_high}
  TIEHIx1_ASAP7_75t_L {TIELOx1_ASAP7_75t_L L revision_low}
}
if { ![dict exists $pair $old_master] || ![string match {revision_*} [$old_tie getName]] } {
  utl::error ECO 33 "[$value_net getName] is driven by [$old_tie getName], not by a revision tie cell"
}
lassign [dict get $pair $old_master] new_master new_pin new_prefix
set new_tie [$block findInst ${new_prefix}_$bit]
if { $new_tie == "NULL" || [[$new_tie getMaster] getName] ne $new_master
     || [[$new_tie findITerm $new_pin] getNet] != "NULL" } {
  utl::error ECO 34 "the pair of bit $bit has no unloaded $new_master"
}
set distance [expr { hypot([lindex [$new_tie getLocation] 0] - [lindex [$old_tie getLocation] 0],
                           [lindex [$new_tie getLocation] 1] - [lindex [$old_tie getLocation] 1]) / 1000.0 }]
puts [format "bit %d: %s drives %s from %s (%s); moved to %s (%s), %.2f um away" $bit [$value_net getName] \
  [$or_gate getName] [$old_tie getName] $old_master [$new_tie getName] $new_master $distance]

# The change
# One net changes its driver. Its wire is removed and it is routed again,
# globally within an incremental round and then by the detailed router with
# the clock trunks held.
set_routing_layers -signal M2-M4 -clock [join $clock_trunk_layers -]
global_route -start_incremental
$old_driver disconnect
[$new_tie findITerm $new_pin] connect $value_net
odb::dbWire_destroy [$value_net getWire]
global_route -end_incremental -congestion_report_file $reports/metal_congestion.rpt

set held [hold_clock_trunks]
set_routing_layers -signal M2-M7 -clock [join $clock_trunk_layers -]
detailed_route \
  -output_drc $reports/metal_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1
set released [release_clock_trunks]
if { ![design_is_routed -verbose] } {
  utl::error ECO 36 "the design has unrouted nets"
}

# Checks
# No cell may differ in master, place, orientation or status, and only the
# changed net may have new wiring.
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $start_cells $name] || [dict get $start_cells $name] ne [cell_key $inst] } {
    puts "cell changed: $name"
    incr changed_cells
  }
}
incr changed_cells [expr { [dict size $start_cells] - [llength [$block getInsts]] }]
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net getSigType] ni {POWER GROUND} && [dict get $keys $name] ne [wire_key $net] } {
    lappend rerouted $name
  }
}
set m7_shapes 0
foreach shape [wire_key $value_net] {
  if { [lindex $shape 0] eq "M7" } {
    incr m7_shapes
  }
}
set markers [regexp -all -line {^\s*violation type} [read_report $reports/metal_route_drc.rpt]]
set report [open $reports/metal_summary.rpt w]
puts $report "revision_bit $bit"
puts $report "net [$value_net getName]"
puts $report "old_driver [$old_tie getName] $old_master"
puts $report "new_driver [$new_tie getName] $new_master"
puts $report "cells_changed $changed_cells"
puts $report "nets_rerouted [llength $rerouted] $rerouted"
puts $report "router_drc_markers $markers"
puts $report "changed_net_M7_shapes $m7_shapes"
puts $report "clock_trunk_nets_held $held"
puts $report "clock_trunk_nets_released $released"
close $report
puts [read_report $reports/metal_summary.rpt]
if { $changed_cells > 0 || $markers > 0 || $m7_shapes > 0 || $rerouted ne [list [$value_net getName]] } {
  utl::error ECO 35 "the change left $changed_cells cells changed, $markers markers, $m7_shapes M7 shapes\
    and nets rerouted: $rerouted"
}

# Final views
write_db $build/final.odb
write_def $build/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [string match {FILLER*} [$master getName]] || [string match {TAPCELL*} [$master getName]] } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/final.v
