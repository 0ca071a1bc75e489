# Slew repair on the routed block
#
# The nets whose extracted slew or capacitance is over the limit get
# buffers and larger drivers, with every other net and cell held, and the
# block is then routed again. Global routing's repair sees
# its own estimates, which can fall well under the extracted figures on a
# net of many loads (one select net of the resolve unit with 112 loads
# read 405 ps at the slow corner against the 320 ps limit once extracted).

source flow/load.tcl
source $platform/rules.tcl
source flow/clock_trunks.tcl

set start_db $build/10_detail_route.odb
set placed_db $build/10_1_slew_placed.odb
set result_db $build/10_1_slew_repair.odb

proc session { script args } {
  exec env {*}$args openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) $script >@ stdout 2>@ stderr
}

proc read_list { path } {
  set stream [open $path]
  set entries [split [string trim [read $stream]] "\n"]
  close $stream
  return [lsearch -all -inline -not -exact $entries ""]
}

# Nets over a limit, on extracted parasitics, in a session of its own
session flow/slew_list.tcl SLEW_DB=$start_db SLEW_TAG=before
set targets [read_list $build/slew_nets_before.txt]

read_design $start_db
set block [ord::get_db_block]
set_parasitics

# Parasitics
# The resizer works on estimates from the placement: the estimator cannot
# follow edits on nets read from a SPEF (EST-0104), and extraction would
# rewrite the wires that the router keeps. The margins below cover the gap
# between estimate and extraction.
proc load_parasitics { stage } {
  estimate_parasitics -placement
}

# The incremental round is open before anything changes, so that the global
# router follows every edit.
set_routing_layers -signal M2-M7 -clock [join $clock_trunk_layers -]
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
set ::clock_tree_built 1
read_constraints slew_repair
set_dont_use $dont_use_cells
pad_cells

# The block before the repair: each net's pins with their cells, masters and
# places, and each cell's master, place, orientation and status
proc net_signature { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list [$bterm getName]]
  }
  return [lsort $pins]
}
set signatures [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    dict set signatures [$net getName] [net_signature $net]
  }
}
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
}

# Held objects
# Every net but the listed ones is dont_touch, and every cell but those on
# them, so that the repair lands on the listed nets alone. The clock
# network is never listed: its slew is sign-off's clock check, and the
# trunks are held shapes.
set free_nets {}
set free_cells {}
foreach entry $targets {
  lassign $entry name count worst
  set net [get_nets -quiet $name]
  if { [llength $net] == 0 } {
    utl::error FLW 152 "listed net $name is not in the block"
  }
  set dbnet [sta::sta_to_db_net $net]
  if { [odb::dbBoolProperty_find $dbnet clock_trunk] != "NULL" } {
    utl::error FLW 153 "listed net $name is a clock trunk"
  }
  lappend free_nets $dbnet
  # The loads are free too, since a held cell's pin cannot move to a new
  # net; their own output nets stay held, so none of them is resized.
  foreach pin [get_pins -quiet -of_objects $net] {
    lappend free_cells [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  }
  set estimated 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    foreach property {slew_max_rise slew_max_fall} {
      set estimated [expr { max($estimated, [get_property $pin $property]) }]
    }
  }
  puts [format "listed: %-48s %4d loads, %3d pins over, worst %.1f ps extracted, %.1f ps estimated" $name \
    [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] $count $worst $estimated]
}
set held {}
foreach object [concat [$block getNets] [$block getInsts]] {
  if { [lsearch -exact $free_nets $object] >= 0 || [lsearch -exact $free_cells $object] >= 0 } {
    continue
  }
  if { ![$object isDoNotTouch] } {
    $object setDoNotTouch 1
    lappend held $object
  }
}

# Splits by location
# A listed net of more than split_loads loads is split before the resizer
# sees it: its loads are cut into groups of at most group_loads within
# group_span um of half-perimeter, and each group gets a buffer at its
# centre. The estimate of such a net can fall far under its extraction
# (112 loads within 36 um: 176 ps estimated against 405 ps extracted on
# flow run 14), so no margin on the estimate would be sure to reach it.
set split_loads 24
set group_loads 16
set group_span 20.0
set split_buffer BUFx4f_ASAP7_75t_L
set dbu [$block getDbUnitsPerMicron]

proc load_groups { items } {
  global dbu group_loads group_span
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set dx [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu) }]
  set dy [expr { ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu) }]
  if { [llength $items] == 1 || ([llength $items] <= $group_loads && $dx + $dy <= $group_span) } {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr { $dx >= $dy ? 1 : 2 }] $items]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [load_groups [lrange $sorted 0 [expr { $half - 1 }]]] [load_groups [lrange $sorted $half end]]]
}

set split_buffers 0
foreach entry $targets {
  set name [lindex $entry 0]
  set net [get_nets $name]
  set items {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      utl::error FLW 154 "load [get_full_name $pin] of $name has no place"
    }
    lappend items [list [get_full_name $pin] $x $y]
  }
  if { [llength $items] <= $split_loads } {
    continue
  }
  set groups [load_groups $items]
  foreach group $groups {
    set x 0.0
    set y 0.0
    foreach item $group {
      set x [expr { $x + [lindex $item 1] }]
      set y [expr { $y + [lindex $item 2] }]
    }
    set x [expr { $x / [llength $group] / $dbu }]
    set y [expr { $y / [llength $group] / $dbu }]
    insert_buffer -buffer_cell $split_buffer -net $net -load_pins [get_pins [lmap item $group { lindex $item 0 }]] \
      -location [list $x $y] -buffer_name slew_split_$split_buffers -net_name slew_split_net_$split_buffers
    incr split_buffers
  }
  puts "split: $name, [llength $items] loads in [llength $groups] groups"
}

# Repair
# The slew margin takes the limit to 192 ps on the estimates. The other
# listed nets of flow run 14 read up to 1.4 times their estimate once
# extracted, which leaves them under the limit.
estimate_parasitics -placement
repair_design -slew_margin 40 -cap_margin 20

# Legalization
# Every cell that keeps its master and place is locked, so only new and
# resized cells move.
set statuses {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start_cells $name] && \
         [lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName] } {
    lappend statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach {inst status} $statuses {
  $inst setPlacementStatus $status
}
check_placement -verbose -report_file_name $reports/slew_repair_check_placement.rpt
global_route -end_incremental -congestion_report_file $reports/slew_repair_congestion.rpt
foreach object $held {
  $object setDoNotTouch 0
}
check_supplies

# Changes
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $start_cells $name] } {
    lappend added $name
    continue
  }
  lassign [dict get $start_cells $name] master location orient status
  if { $master ne [[$inst getMaster] getName] } {
    lappend resized $name
  } elseif { $location ne [$inst getLocation] || $orient ne [$inst getOrient] } {
    lappend moved $name
  }
}
set removed [expr { [dict size $start_cells] + [llength $added] - [llength [$block getInsts]] }]
if { [llength $moved] > 0 || $removed > 0 } {
  utl::error FLW 155 "the repair moved [llength $moved] held cells and removed $removed: [lrange $moved 0 4]"
}

# Routing again
# Started on the routed block, the router ripped up nets beside the new
# wiring and then stopped on pins of untouched nets that it found without an
# access point (DRT-1231, on three pins in turn on the trial of flow run 15).
# So every signal and clock leaf wire goes, the clock trunks keep theirs,
# and the router routes the block again from its global routes, as in the
# routing stage.
set cleared 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [odb::dbBoolProperty_find $net clock_trunk] != "NULL" } {
    continue
  }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
    continue
  }
  if { [llength [$net getGuides]] == 0 } {
    utl::error FLW 156 "net [$net getName] has no global route"
  }
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
write_db $placed_db
session flow/slew_route.tcl

# Figures on the extracted result
session flow/slew_list.tcl SLEW_DB=$result_db SLEW_TAG=after
set left [read_list $build/slew_nets_after.txt]

set left_pins 0
foreach entry $left {
  incr left_pins [lindex $entry 1]
}
set listed_pins 0
foreach entry $targets {
  incr listed_pins [lindex $entry 1]
}
set report [open $reports/slew_repair_summary.rpt w]
puts $report "nets_over_limit_before [llength $targets]"
puts $report "pins_over_limit_before $listed_pins"
puts $report "cells_added [llength $added]"
puts $report "split_buffers $split_buffers"
puts $report "cells_resized [llength $resized] $resized"
puts $report "nets_routed_again $cleared"
puts $report "nets_over_limit_after [llength $left]"
puts $report "pins_over_limit_after $left_pins"
foreach entry $left {
  puts $report "  left: $entry"
}
close $report
puts [read_report $reports/slew_repair_summary.rpt]
puts [read_report $reports/slew_route_summary.rpt]
