# Global routing, with repair on its parasitics

source flow/load.tcl
source $platform/rules.tcl
read_design $build/8_cts.odb
set ::clock_tree_built 1
read_constraints global_route
set_parasitics
set_dont_use $dont_use_cells
pad_cells

set block [ord::get_db_block]

# Layers
# Signals use M2 to M7, and M1 only for pin access. The router puts every
# clock net that drives no register on the trunk layers, and the leaf nets
# with the signals. Each layer gives up a quarter of its tracks to vias and
# pin access, as on the stock platform.
set_routing_layers -signal M2-M7 -clock [join $clock_trunk_layers -]
set_global_routing_layer_adjustment M2-M7 0.25

# Trunk and leaf nets
# The walk starts at the clock ports and passes through buffers, inverters and
# clock gates. A clock net that reaches a register or macro clock pin is a
# leaf, and every other one is a trunk. The tree builder hangs inverters with
# no output load on some nets to balance them, and those count as neither.
proc clock_nets { } {
  set block [ord::get_db_block]
  set queue {}
  foreach port {clk_core clk_ring} {
    lappend queue [[$block findBTerm $port] getNet]
  }
  set trunks {}
  set leaves {}
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    set sinks 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if { [string match BUF* $name] || [string match *INV* $name] } {
        set output [$inst findITerm Y]
      } elseif { [string match ICG* $name] && [[$iterm getMTerm] getName] == "CLK" } {
        set output [$inst findITerm GCLK]
      } else {
        incr sinks
        continue
      }
      if { [$output getNet] != "NULL" } {
        lappend queue [$output getNet]
      }
    }
    if { $sinks > 0 } {
      lappend leaves $net
    } else {
      lappend trunks $net
    }
  }
  return [list $trunks $leaves]
}

pin_access
global_route -congestion_report_file $reports/global_route_congestion.rpt -verbose

# Repair on global route parasitics
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
# Extraction after routing put 22 pins at SS and 45 at FF up to 5% over the
# 320 ps slew limit, so the repair keeps a margin. A scan enable branch of 108
# loads on one BUFx24 was within the limit here and 434 ps after routing, so
# the flow also holds every net to 32 loads. That limit is the flow's own and
# not the constraints'.
set_max_fanout 32 [current_design]
repair_design -slew_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/global_route_congestion_repair_design.rpt

# Setup with scan_en held low and hold with it free, for the reasons given
# in the clock tree stage.
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5 -repair_tns 100
unset_case_analysis [get_ports scan_en]
set hold_cells [get_lib_cells {HB*xp67_ASAP7_75t_L}]
unset_dont_use $hold_cells
# Sign-off read hold on two scan inputs 9 ps worse than this stage did, so
# the margin is 20 ps.
repair_timing -hold -hold_margin 20 -max_buffer_percent 30
set_dont_use $hold_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/global_route_congestion_repair_timing.rpt

check_placement -verbose -report_file_name $reports/global_route_check_placement.rpt
check_supplies
estimate_parasitics -global_routing

# Trunk guides
# The router puts some stretches of trunk nets on M2 to M5, although it
# classes every one of those nets as a trunk. The guides of each trunk net
# are rebuilt, so that the detailed router keeps it on M6 and M7: every wire
# guide below M6 moves up, horizontal ones to M6 and vertical ones to M7,
# with an M6 to M7 via at both ends, and each pin gets a stack from its own
# layer up to M7.
proc guide_box { layer via_layer box term } {
  return [list $layer $via_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $term]
}

proc gcell_at { x y } {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set die [$block getDieArea]
  set result {}
  foreach value [list $x $y] lines [list [$grid getGridX] [$grid getGridY]] end [list [$die xMax] [$die yMax]] {
    set pitch [expr { [lindex $lines 1] - [lindex $lines 0] }]
    set index [expr { min($value / $pitch, [llength $lines] - 1) }]
    set low [lindex $lines $index]
    set high [expr { $index + 1 < [llength $lines] ? [lindex $lines [expr { $index + 1 }]] : $end }]
    lappend result $low $high
  }
  lassign $result x0 x1 y0 y1
  return [list $x0 $y0 $x1 $y1]
}

proc lift_trunk_guides { nets } {
  set tech [[ord::get_db] getTech]
  foreach name {M1 M2 M3 M4 M5 M6 M7} {
    set layer($name) [$tech findLayer $name]
  }
  set pitch [expr { [lindex [[[ord::get_db_block] getGCellGrid] getGridX] 1] }]
  set die [[ord::get_db_block] getDieArea]
  set lifted 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach net $nets {
    set guides {}
    foreach guide [$net getGuides] {
      set level [[$guide getLayer] getRoutingLevel]
      if { [$guide getLayer] != [$guide getViaLayer] } {
        continue
      }
      set box [$guide getBox]
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      if { $level < 6 } {
        set target [expr { $x1 - $x0 > $y1 - $y0 ? "M6" : "M7" }]
        set lifted [expr { $lifted + double(max($x1 - $x0, $y1 - $y0) - $pitch) / $dbu }]
      } else {
        set target [[$guide getLayer] getName]
      }
      # Both trunk layers, one gcell wider on every side. With the guide on
      # one layer and one gcell wide, a power stack's M6 landing across it
      # sent the router down to M5 to pass it.
      set x0 [expr { max([$die xMin], $x0 - $pitch) }]
      set y0 [expr { max([$die yMin], $y0 - $pitch) }]
      set x1 [expr { min([$die xMax], $x1 + $pitch) }]
      set y1 [expr { min([$die yMax], $y1 + $pitch) }]
      foreach layer_name {M6 M7} {
        lappend guides [list $layer_name $layer_name $x0 $y0 $x1 $y1 0]
      }
      lappend guides [list M6 M7 $x0 $y0 $x1 $y1 0]
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [$iterm getBBox] 1
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend pins $box [[$box getTechLayer] getRoutingLevel]
        }
      }
    }
    foreach {box bottom} $pins {
      set cell [gcell_at [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
      for { set level $bottom } { $level < 7 } { incr level } {
        lappend guides [list M$level M[expr { $level + 1 }] {*}$cell [expr { $level == $bottom }]]
      }
    }
    $net clearGuides
    foreach entry [lsort -unique $guides] {
      lassign $entry name via x0 y0 x1 y1 term
      set rect [odb::Rect]
      $rect init $x0 $y0 $x1 $y1
      set guide [odb::dbGuide_create $net $layer($name) $layer($via) $rect 0]
      $guide setIsConnectedToTerm $term
    }
  }
  return $lifted
}

lassign [clock_nets] trunks leaves
set stream [open $build/clock_trunk_nets.txt w]
foreach net $trunks {
  puts $stream [$net getName]
}
close $stream
set lifted [lift_trunk_guides $trunks]
puts [format "trunk guides: %.0f um lifted to M6 and M7 on %d nets" $lifted [llength $trunks]]

# Guides of the clock nets by layer
# On a trunk, guides off M6 and M7 should be only the via stacks down to the
# buffer pins, one gcell each.
proc guide_lengths { nets } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  array set length {}
  foreach net $nets {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set layer [[$guide getLayer] getName]
      if { ![info exists length($layer)] } {
        set length($layer) 0.0
      }
      set length($layer) [expr { $length($layer) + double(max([$box dx], [$box dy])) / $dbu }]
    }
  }
  set result {}
  foreach layer [lsort -dictionary [array names length]] {
    lappend result [format "%s %.0f" $layer $length($layer)]
  }
  return [join $result {, }]
}

# Reports
set report [open $reports/global_route_summary.rpt w]
lassign [count_cells] cells slvt area
puts $report "instances [llength [$block getInsts]]"
puts $report "standard_cells $cells"
puts $report [format "cell_area_um2 %.1f" $area]
puts $report [format "slvt_cells %d (%.1f%%)" $slvt [expr { 100.0 * $slvt / $cells }]]
foreach corner {slow fast} {
  foreach {check type} {setup max hold min} {
    puts $report [format "%s_wns_%s_ns %.3f" $check $corner [expr { [sta::worst_slack -corner $corner -$type] / 1000.0 }]]
    puts $report [format "%s_tns_%s_ns %.3f" $check $corner [expr { [sta::total_negative_slack -corner $corner -$type] / 1000.0 }]]
  }
}
set_case_analysis 0 [get_ports scan_en]
foreach corner {slow fast} {
  puts $report [format "setup_wns_%s_scan_en_low_ns %.3f" $corner [expr { [sta::worst_slack -corner $corner -max] / 1000.0 }]]
  puts $report [format "setup_tns_%s_scan_en_low_ns %.3f" $corner [expr { [sta::total_negative_slack -corner $corner -max] / 1000.0 }]]
}
unset_case_analysis [get_ports scan_en]
puts $report "clock_trunk_nets [llength $trunks] (guides um: [guide_lengths $trunks])"
puts $report "clock_leaf_nets [llength $leaves] (guides um: [guide_lengths $leaves])"
close $report
puts [read_report $reports/global_route_summary.rpt]
report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/global_route_setup_paths.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/global_route_hold_paths.rpt

write_db $build/9_global_route.odb
