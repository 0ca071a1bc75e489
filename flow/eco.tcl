# Repair of what is left on the routed block, on extracted parasitics, with
# only the changed nets rerouted

source flow/load.tcl
source $platform/rules.tcl
read_design $build/10_detail_route.odb
set ::clock_tree_built 1
read_constraints eco
set_parasitics
set_dont_use $dont_use_cells
pad_cells

set block [ord::get_db_block]

# Extraction
# The extractor rewrites the wires that it reads: it orders every net into
# one tree and drops the router's patches. The router then fails on the
# block (flow run 3), so extraction runs in a session of its own on the
# routed database, and this session only reads the SPEF.
set extract_script $build/eco_extract.tcl
set stream [open $extract_script w]
puts $stream "read_db $build/10_detail_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_before.spef"
close $stream
exec openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) $extract_script >@ stdout 2>@ stderr

# The resizer estimates the nets that it changes from their Steiner trees,
# and every other net keeps its extracted parasitics.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco_before.spef
}

# Timing figures and reports
# Setup is read with scan_en held low and hold with it free, as in the
# finish stage. Slacks are in ps. Fanout is not counted, since the fanout
# check crashes the timer on this block (signal 11 in CheckFanouts).
proc timing_figures { stage } {
  global reports
  set figures [dict create]
  dict set figures slew_violations [sta::max_slew_violation_count]
  dict set figures capacitance_violations [sta::max_capacitance_violation_count]
  report_check_types -max_slew -max_capacitance -violators -digits 1 \
    > $reports/eco_violators_$stage.rpt
  set_case_analysis 0 [get_ports scan_en]
  dict set figures setup_wns_slow_ps [sta::worst_slack -corner slow -max]
  dict set figures setup_tns_slow_ps [sta::total_negative_slack -corner slow -max]
  report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $reports/eco_setup_paths_$stage.rpt
  unset_case_analysis [get_ports scan_en]
  dict set figures hold_wns_slow_ps [sta::worst_slack -corner slow -min]
  dict set figures hold_wns_fast_ps [sta::worst_slack -corner fast -min]
  dict set figures hold_tns_fast_ps [sta::total_negative_slack -corner fast -min]
  report_checks -corner slow -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $reports/eco_hold_paths_$stage.rpt
  return $figures
}

set before [timing_figures before]

# Clock network
# The walk starts at the clock ports and passes buffers, inverters and clock
# gates. Every net and cell on it is dont_touch, and so is every register
# and macro that it clocks, since resizing one would move its clock pin.
# Some clock nets may be special nets with fixed wiring, and the walk
# treats them like any other.
set clock_nets {}
set clock_cells {}
set queue {}
foreach port {clk_core clk_ring} {
  lappend queue [[$block findBTerm $port] getNet]
}
while { [llength $queue] > 0 } {
  set queue [lassign $queue net]
  if { [lsearch -exact $clock_nets $net] >= 0 } {
    continue
  }
  lappend clock_nets $net
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    lappend clock_cells $inst
    set master [[$inst getMaster] getName]
    if { [string match BUF* $master] || [string match *INV* $master] } {
      set output [$inst findITerm Y]
    } elseif { [string match ICG* $master] && [[$iterm getMTerm] getName] == "CLK" } {
      set output [$inst findITerm GCLK]
    } else {
      continue
    }
    if { [$output getNet] != "NULL" } {
      lappend queue [$output getNet]
    }
  }
}
set clock_cells [lsort -unique $clock_cells]
set held {}
foreach object [concat $clock_nets $clock_cells] {
  if { ![$object isDoNotTouch] } {
    $object setDoNotTouch 1
    lappend held $object
  }
}
set special_clock_nets 0
foreach net $clock_nets {
  if { [$net isSpecial] } {
    incr special_clock_nets
  }
}
puts "clock network: [llength $clock_nets] nets ($special_clock_nets special), [llength $clock_cells] cells held"

# Block as routed
# Each net keeps a signature of its pins, their cells and their places. A
# net whose signature changes loses its wires and is routed again.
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

set signature [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    dict set signature [$net getName] [net_signature $net]
  }
}
set masters [dict create]
set placed [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if { [$inst getPlacementStatus] == "PLACED" } {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}

# Repairs
# The incremental round opens before anything changes, since with no round
# open, sizing crashed in the global router's callback.
global_route -start_incremental

# Sizing
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5 -sequence "sizeup,vt_swap" -skip_last_gasp
unset_case_analysis [get_ports scan_en]

# Slew by sizing
# A pin over its slew limit first gets a stronger driver: the driver of its
# net is swapped for the next larger cell of the same function and
# threshold voltage, up to three steps, which changes no net. Buffers come
# only where sizing leaves a pin over the limit.
proc stronger_cell { inst } {
  global dont_use_cells
  set master [[$inst getMaster] getName]
  set cell [get_lib_cells */$master]
  if { [llength $cell] == 0 } {
    return ""
  }
  set cell [lindex $cell 0]
  set vt [lindex [split $master _] end]
  set area [get_property $cell area]
  set best ""
  set best_area 0
  foreach other [sta::find_equiv_cells $cell] {
    set name [get_name $other]
    if { [lindex [split $name _] end] ne $vt } {
      continue
    }
    set banned 0
    foreach pattern $dont_use_cells {
      if { [string match $pattern $name] } {
        set banned 1
      }
    }
    set other_area [get_property $other area]
    if { !$banned && $other_area > $area && ($best eq "" || $other_area < $best_area) } {
      set best $name
      set best_area $other_area
    }
  }
  return $best
}

proc slew_drivers { } {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text "\n"] {
    if { ![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name] } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { [llength $pin] == 0 } {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { [llength $net] == 0 } {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      lappend drivers [get_full_name [get_cells -of_objects $driver]]
    }
  }
  return [lsort -unique $drivers]
}

set slew_sized {}
for { set step 0 } { $step < 3 } { incr step } {
  set swapped 0
  foreach name [slew_drivers] {
    set inst [$block findInst $name]
    if { $inst eq "NULL" || [$inst isDoNotTouch] } {
      continue
    }
    set cell [stronger_cell $inst]
    if { $cell eq "" } {
      continue
    }
    puts "slew: $name [[$inst getMaster] getName] -> $cell"
    replace_cell $name $cell
    lappend slew_sized $name
    incr swapped
  }
  if { $swapped == 0 } {
    break
  }
}
set slew_sized [lsort -unique $slew_sized]

# Buffers
# Only if a pin is still over its limit after sizing: the repair reads every
# net, and on flow run 6 it stopped (RSZ-0074) on nets that needed nothing.
# The resizer builds its buffer trees on the global routes that the round
# loaded from the database, and stops where one of them misses a pin.
# Routing such a net again in a new round gave it the same tree, so it is
# held dont_touch instead and the repair is repeated. The summary lists
# these nets, which get no buffers.
set skipped {}
set remaining [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]
puts "pins over their slew or capacitance limit after sizing: $remaining"
if { $remaining > 0 } {
  while { [catch {
    utl::teeFileBegin $reports/eco_repair_design.log
    repair_design -slew_margin 10
  } message] } {
    utl::teeFileEnd
    if { ![regexp {RSZ-0074\] [^\n]* net '(\S+)'} [read_report $reports/eco_repair_design.log] -> name]
         || [llength $skipped] >= 20 } {
      utl::error FLW 96 "buffer repair failed ($message), see $reports/eco_repair_design.log"
    }
    puts "no buffer tree for $name, which is left as it is"
    lappend skipped $name
    set net [$block findNet $name]
    $net setDoNotTouch 1
    lappend held $net
  }
  utl::teeFileEnd
}

# Hold
# Only real misses get a buffer, with 3 ps of room for the difference
# between the flow's timing and sign-off's (within 2 ps on flow runs 5 and
# 6): the routed block meets hold, and each buffer here is a net to route
# again.
set hold_cells [get_lib_cells {HB*xp67_ASAP7_75t_L}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 3 -max_buffer_percent 2
set_dont_use $hold_cells

# Legalization
# Cells that kept their master and place are locked, so that only new and
# resized cells move.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $placed $name]
       && [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "LOCKED" && [dict exists $placed [$inst getName]] } {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose -report_file_name $reports/eco_check_placement.rpt

# Changed nets
# A clock net must never be among them: the ECO stops rather than reroute
# one.
set changed {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$net getName]
  if { [dict exists $signature $name] && [dict get $signature $name] eq [net_signature $net] } {
    continue
  }
  if { [$net isDoNotTouch] || [$net isSpecial] } {
    utl::error FLW 91 "clock or special net $name changed its pins in the ECO"
  }
  lappend changed $net
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
set_routing_layers -signal M2-M7 -clock [join $clock_trunk_layers -]

set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] } {
    incr added
  } elseif { [dict get $masters $name] ne [[$inst getMaster] getName] } {
    incr resized
  }
}
set removed [expr { [dict size $masters] + $added - [llength [$block getInsts]] }]
puts "ECO: $added cells added, $resized resized, $removed removed, [llength $changed] nets to reroute"

# Clock trunks
# Held as fixed shapes around the router, as in the detailed route stage.
source flow/clock_trunks.tcl
set held_trunks [hold_clock_trunks]
puts "clock trunk nets held: $held_trunks"

# Guides
# The router takes every net with wires as routed only where its guides
# cover those wires. The guides kept in the database are the global
# router's, and the detailed router strays outside them by a gcell or so
# (half the nets of flow run 3), so the guides of every kept net are
# widened to the gcells that its wires and patches use. A rerouted net must
# have new guides on all its pins.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set pitch_x [expr { [lindex $grid_x 1] - [lindex $grid_x 0] }]
set pitch_y [expr { [lindex $grid_y 1] - [lindex $grid_y 0] }]
set columns [llength $grid_x]
set rows [llength $grid_y]
set die [$block getDieArea]

proc gcell_index { x y } {
  global pitch_x pitch_y columns rows
  return [list [expr { min($x / $pitch_x, $columns - 1) }] [expr { min($y / $pitch_y, $rows - 1) }]]
}

proc cover_guides { net } {
  global pitch_x pitch_y columns rows die
  array set covered {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lassign [gcell_index [$box xMin] [$box yMin]] x0 y0
    lassign [gcell_index [expr { [$box xMax] - 1 }] [expr { [$box yMax] - 1 }]] x1 y1
    foreach layer [lsort -unique [list [$guide getLayer] [$guide getViaLayer]]] {
      for { set x $x0 } { $x <= $x1 } { incr x } {
        for { set y $y0 } { $y <= $y1 } { incr y } {
          set covered($layer,$x,$y) 1
        }
      }
    }
  }
  set used {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set layer NULL
  set last {}
  while { [set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    if { $op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT } {
      set layer [$decoder getLayer]
      set last {}
    } elseif { $op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT } {
      set point [lrange [$decoder getPoint] 0 1]
      lassign [gcell_index {*}$point] x1 y1
      if { $last eq {} } {
        set last [list $x1 $y1]
      }
      lassign $last x0 y0
      for { set x [expr { min($x0, $x1) }] } { $x <= max($x0, $x1) } { incr x } {
        for { set y [expr { min($y0, $y1) }] } { $y <= max($y0, $y1) } { incr y } {
          lappend used [list $layer $x $y]
        }
      }
      set last [list $x1 $y1]
    } elseif { $op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA } {
      if { $op == $odb::dbWireDecoder_TECH_VIA } {
        set via [$decoder getTechVia]
      } else {
        set via [[$decoder getVia] getTechVia]
      }
      if { $via == "NULL" } {
        continue
      }
      set bottom [$via getBottomLayer]
      set top [$via getTopLayer]
      lappend used [list $bottom {*}$last] [list $top {*}$last]
      set layer [expr { $layer == $bottom ? $top : $bottom }]
    } elseif { $op == $odb::dbWireDecoder_RECT } {
      lappend used [list $layer {*}$last]
    }
  }
  set added 0
  foreach cell [lsort -unique $used] {
    lassign $cell layer x y
    if { $layer == "NULL" || $x eq {} || [info exists covered($layer,$x,$y)] } {
      continue
    }
    set covered($layer,$x,$y) 1
    set rect [odb::Rect]
    $rect init [expr { $x * $pitch_x }] [expr { $y * $pitch_y }] \
      [expr { min(($x + 1) * $pitch_x, [$die xMax]) }] [expr { min(($y + 1) * $pitch_y, [$die yMax]) }]
    odb::dbGuide_create $net $layer $layer $rect 0
    incr added
  }
  return $added
}

set widened_nets 0
set added_guides 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] == "NULL" } {
    continue
  }
  set count [cover_guides $net]
  if { $count > 0 } {
    incr widened_nets
    incr added_guides $count
  }
}
puts "guides: $added_guides gcells added on $widened_nets kept nets"

foreach net $changed {
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0 } {
    utl::error FLW 92 "rerouted net [$net getName] has no guides"
  }
}

# Rerouting
# With nothing changed the router is not run, and the database is written
# as read. The router can stop on a kept net with DRT-1231 (a pin without
# access point), so that net loses its wires too and the router runs
# again, at most five times.
set markers 0
set retried {}
if { [llength $changed] > 0 } {
  while { [catch { 
    utl::teeFileBegin $reports/eco_detail_route.log
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  } message] } {
    utl::teeFileEnd
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} \
      [read_report $reports/eco_detail_route.log]]
    if { [llength $pins] == 0 || [llength $retried] >= 5 } {
      utl::error FLW 94 "detailed routing failed ($message), see $reports/eco_detail_route.log"
    }
    set pin [lindex $pins end]
    set inst [$block findInst [string range $pin 0 [expr { [string last / $pin] - 1 }]]]
    set net [[$inst findITerm [string range $pin [expr { [string last / $pin] + 1 }] end]] getNet]
    if { [$net isDoNotTouch] || [$net isSpecial] || [$net getWire] == "NULL" } {
      utl::error FLW 95 "detailed routing stopped on $pin of net [$net getName], which the ECO may not reroute"
    }
    puts "rerouting [$net getName] after DRT-1231 on $pin"
    odb::dbWire_destroy [$net getWire]
    lappend retried [$net getName]
  }
  utl::teeFileEnd
  set markers [regexp -all -line {^\s*violation type} [read_report $reports/eco_drc.rpt]]
}
puts "clock trunk nets released: [release_clock_trunks]"
if { ![design_is_routed] } {
  utl::error FLW 93 "the design has unrouted nets after the ECO"
}
set antenna_violations [check_antennas -report_file $reports/eco_antenna.rpt]

foreach object $held {
  $object setDoNotTouch 0
}
write_db $build/11_eco.odb

# Figures after the ECO
# Extraction comes after the database is written, since it rewrites the
# wires.
if { [llength $changed] > 0 } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/eco_after.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build/eco_after.spef
  }
}
set after [timing_figures after]

# Summary
set report [open $reports/eco_summary.rpt w]
if { [llength $changed] == 0 } {
  puts $report "nothing to repair: no cell was added or resized, and no net was rerouted"
}
puts $report [format "%-28s %12s %12s" figure before after]
foreach key [dict keys $before] {
  set format [expr { [string match *_ps $key] ? "%-28s %12.1f %12.1f" : "%-28s %12d %12d" }]
  puts $report [format $format $key [dict get $before $key] [dict get $after $key]]
}
puts $report "cells_added $added"
puts $report "cells_resized $resized"
puts $report "cells_removed $removed"
puts $report "nets_rerouted [llength $changed]"
puts $report "cells_sized_for_slew [llength $slew_sized] $slew_sized"
puts $report "nets_left_without_buffer_repair [llength $skipped] $skipped"
puts $report "nets_rerouted_after_drt_1231 [llength $retried] $retried"
puts $report "kept_nets_with_widened_guides $widened_nets"
puts $report "clock_nets_held [llength $clock_nets] ($special_clock_nets special)"
puts $report "router_drc_markers $markers"
puts $report "antenna_violations $antenna_violations"
close $report
puts [read_report $reports/eco_summary.rpt]
