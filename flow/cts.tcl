# Clock trees of clk_core and clk_ring, then setup and hold repair on propagated clocks

source flow/load.tcl
source $platform/rules.tcl
read_design $build/7_place.odb
read_constraints cts
set_parasitics
set_dont_use $dont_use_cells
pad_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock wire estimate
# The platform estimates clock wires at 51 ohm/um. Trunks run on M6 and M7
# (12 ohm/um) and leaves on M2 to M5, so M5 (19 ohm/um) stands for the mix.
set_wire_rc -clock -layer M5

# Bank macros off the tree
# The builder would give the macros a tree of their own. Their clock pins are
# taken off clk_core here and hung on the register tree once it is built.
set core_clock [[$block findBTerm clk_core] getNet]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set pin [$inst findITerm clk]
    if { [$pin getNet] != $core_clock } {
      utl::error FLW 50 "[$inst getName]/clk is not on clk_core"
    }
    $pin disconnect
    lappend macros $inst
  }
}
puts "macros off the tree: [llength $macros]"

# Root buffer
# The port's driver would otherwise drive the whole trunk, which cost 40 ps
# of insertion. The root buffer sits inside the core at the south centre,
# right above the clk_core pin, and the builder starts the trunk from it.
set port [[$block findBTerm clk_core] getBBox]
set root_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set root [odb::dbInst_create $block $root_master clkbuf_core_root]
set trunk [odb::dbNet_create $block clk_core_root]
$trunk setSigType CLOCK
foreach iterm [$core_clock getITerms] {
  $iterm disconnect
  $iterm connect $trunk
}
[$root findITerm A] connect $core_clock
[$root findITerm Y] connect $trunk
set core [$block getCoreArea]
$root setLocation [expr { ([$port xMin] + [$port xMax] - [$root_master getWidth]) / 2 }] [$core yMin]
$root setPlacementStatus PLACED
global_connect
detailed_placement

# Tree
# SLVT buffers throughout. Below the root buffer the builder runs a trunk to
# the centre of the sinks and an H-tree from there, separately for the
# registers, for the clock gates and for each gated net, and then balances
# them. Leaf clusters of up to 30 flops on a BUFx12f took one H-tree level
# and 20 ps off the stock clusters of 9 on a BUFx8. Clusters 60 um across
# left the farthest flops of a leaf at 80 ps of clock slew at TT after
# routing, over the 60 ps limit, so they are held to 40 um. clk_ring starts at its
# port in the north-west corner. Non-default rules are left off because
# repair after the tree stops on them (ODB-0445).
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -sink_clustering_size 30 \
  -sink_clustering_max_diameter 40 \
  -sink_clustering_buffer BUFx12f_ASAP7_75t_SL \
  -apply_ndr none \
  -repair_clock_nets

# Latency balancing
# The builder balances every gated branch against the slowest one, u_resolve's
# gate with 1,705 flops below it, by delay buffers higher up. That branch
# reaches its flops at about 310 ps, while every other flop could be reached
# by 293 ps without the padding, so the whole clock waited for one gate. The
# resolve gate is moved to an early tap of its own, and the padding is then
# taken back from the top down, for as long as the mean arrival below each
# delay buffer stays at or above the latency that the unpadded tree needs.
proc clock_sinks_below { net } {
  set sinks {}
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if { [string match BUF* $name] || [string match *INV* $name] } {
        set output [[$inst findITerm Y] getNet]
      } elseif { [string match ICG* $name] && [[$iterm getMTerm] getName] == "CLK" } {
        set output [[$inst findITerm GCLK] getNet]
      } else {
        if { ![[$inst getMaster] isBlock] } {
          lappend sinks $iterm
        }
        continue
      }
      if { $output != "NULL" } {
        lappend queue $output
      }
    }
  }
  return $sinks
}

proc pin_arrival { iterm } {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc mean_arrival { sinks } {
  set total 0.0
  foreach iterm $sinks {
    set total [expr { $total + [pin_arrival $iterm] }]
  }
  return [expr { $total / max(1, [llength $sinks]) }]
}

proc delay_of { inst } {
  return [expr { [pin_arrival [$inst findITerm Y]] - [pin_arrival [$inst findITerm A]] }]
}

# Clock input of a buffer, inverter or gate
proc clock_input { inst } {
  set iterm [$inst findITerm A]
  if { $iterm == "NULL" } {
    set iterm [$inst findITerm CLK]
  }
  return $iterm
}

# Delay buffers on the path from the root to a clock cell
proc delay_buffers_above { inst } {
  set found {}
  for { set up [driver_of [[clock_input $inst] getNet]] } { $up != "NULL" } \
      { set up [driver_of [[clock_input $up] getNet]] } {
    if { [string match *delaybuf_* [$up getName]] } {
      lappend found $up
    }
  }
  return $found
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set delay_buffers {}
foreach inst [$block getInsts] {
  if { [string match *delaybuf_* [$inst getName]] } {
    lappend delay_buffers $inst
  }
}
set delay_of_buffer [dict create]
foreach inst $delay_buffers {
  dict set delay_of_buffer [$inst getName] [delay_of $inst]
}

# Latency that the tree needs
# The 99th percentile of each flop's arrival less the delay buffers above it,
# over the flops that stay where the builder put them.
set resolve_gate [$block findInst u_resolve/u_clock_gate.u_icg]
set resolve_sinks [clock_sinks_below [[$resolve_gate findITerm GCLK] getNet]]
set moved [dict create]
foreach iterm $resolve_sinks {
  dict set moved [$iterm getName] 1
}
set needed {}
foreach iterm [clock_sinks_below $trunk] {
  if { [dict exists $moved [$iterm getName]] } {
    continue
  }
  set padding 0.0
  set cell [$iterm getInst]
  if { ![string match ICG* [[$cell getMaster] getName]] } {
    set cell [driver_of [$iterm getNet]]
    if { [string match *delaybuf_* [$cell getName]] } {
      set padding [dict get $delay_of_buffer [$cell getName]]
    }
  }
  foreach up [delay_buffers_above $cell] {
    set padding [expr { $padding + [dict get $delay_of_buffer [$up getName]] }]
  }
  lappend needed [expr { [pin_arrival $iterm] - $padding }]
}
set needed [lsort -real $needed]
set target [lindex $needed [expr { int(0.99 * ([llength $needed] - 1)) }]]
puts [format "unpadded latency: 99th percentile %.1f ps, latest %.1f ps over %d sinks" \
  $target [lindex $needed end] [llength $needed]]

# Resolve gate on an early tap
# The tap is the gate's own ancestor whose arrival, with a new buffer at the
# gate, puts the mean of the resolve flops closest to the target.
set gate_clock [$resolve_gate findITerm CLK]
set subtree [expr { [mean_arrival $resolve_sinks] - [pin_arrival $gate_clock] }]
set tap_buffer_delay 30.0
set wanted [expr { $target - $subtree - $tap_buffer_delay }]
set tap_net [$gate_clock getNet]
set tap_error 1e9
for { set net [$gate_clock getNet] } { $net != "NULL" } { } {
  set driver [driver_of $net]
  if { $driver == "NULL" } {
    break
  }
  set arrival [pin_arrival [$driver findITerm Y]]
  if { abs($arrival - $wanted) < $tap_error } {
    set tap_net $net
    set tap_error [expr { abs($arrival - $wanted) }]
  }
  set net [[clock_input $driver] getNet]
}
set gate_buffer [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_SL] clkbuf_resolve_gate]
set gate_net [odb::dbNet_create $block clknet_resolve_gate]
$gate_net setSigType CLOCK
$gate_clock disconnect
[$gate_buffer findITerm A] connect $tap_net
[$gate_buffer findITerm Y] connect $gate_net
$gate_clock connect $gate_net
lassign [[$resolve_gate findITerm CLK] getAvgXY] found gate_x gate_y
$gate_buffer setLocation [expr { $gate_x - [[$gate_buffer getMaster] getWidth] - round(2.0 * $dbu) }] $gate_y
$gate_buffer setPlacementStatus PLACED
global_connect
detailed_placement
estimate_parasitics -placement
puts [format "resolve gate: subtree %.1f ps, tap %s for %.1f ps, flops now at %.1f ps mean" \
  $subtree [$tap_net getName] $wanted [mean_arrival $resolve_sinks]]

# Padding taken back
set ordered {}
foreach inst $delay_buffers {
  lappend ordered [list [llength [delay_buffers_above $inst]] $inst]
}
set removed [dict create]
foreach entry [lsort -integer -index 0 $ordered] {
  set inst [lindex $entry 1]
  set taken 0.0
  foreach up [delay_buffers_above $inst] {
    if { [dict exists $removed [$up getName]] } {
      set taken [expr { $taken + [dict get $removed [$up getName]] }]
    }
  }
  set delay [dict get $delay_of_buffer [$inst getName]]
  set below [clock_sinks_below [[$inst findITerm Y] getNet]]
  if { [llength $below] > 0 && [mean_arrival $below] - $taken - $delay >= $target } {
    dict set removed [$inst getName] $delay
  }
}
set taken_total 0.0
foreach name [dict keys $removed] {
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] != $inst } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  set taken_total [expr { $taken_total + [dict get $removed $name] }]
}
estimate_parasitics -placement
puts [format "delay buffers: %d of %d removed, %.0f ps in all" [dict size $removed] [llength $delay_buffers] $taken_total]

# Clock tree walk
# From a root net down through buffers, each buffer with its depth and its
# parent. A clock gate ends the walk, since its output tree is a separate net
# in the builder.
proc clock_buffers_below { net } {
  set found {}
  set queue [list [list $net NULL 0]]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue entry]
    lassign $entry net parent depth
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [string match BUF* [$master getName]] } {
        set output [$inst findITerm Y]
        lappend found [list $inst $parent $depth]
        if { [$output getNet] != "NULL" } {
          lappend queue [list [$output getNet] $inst [expr { $depth + 1 }]]
        }
      }
    }
  }
  return $found
}

proc pin_center { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Bank macros on an earlier tap
# Every macro input needs 55 ps of hold at the derated check, while the
# address and write paths into the macro have slack, so each macro is clocked
# about 50 ps ahead of the mean register arrival. It gets a buffer of its own
# at its clock pin, driven from the ancestor of its nearest leaf buffer whose
# arrival lands closest to that target.
estimate_parasitics -placement
set_propagated_clock [all_clocks]
set registers [all_registers -clock clk_core -edge_triggered -clock_pins]
set total 0.0
foreach pin $registers {
  set total [expr { $total + [get_property $pin arrival_max_rise] }]
}
set register_mean [expr { $total / [llength $registers] }]
set macro_lead 50.0
set macro_buffer_delay 70.0
set target [expr { $register_mean - $macro_lead - $macro_buffer_delay }]
puts [format "register clock arrival: mean %.1f ps over %d pins, macro tap target %.1f ps" \
  $register_mean [llength $registers] $target]

set tree [clock_buffers_below $trunk]
foreach entry $tree {
  lassign $entry inst parent depth
  set parent_of($inst) $parent
  set is_leaf($inst) 1
}
foreach entry $tree {
  lassign $entry inst parent depth
  if { $parent != "NULL" } {
    set is_leaf($parent) 0
  }
}
set macro_master [$db findMaster BUFx8_ASAP7_75t_SL]
foreach macro $macros {
  set pin [$macro findITerm clk]
  lassign [pin_center $pin] x y
  set nearest NULL
  set best 0
  foreach inst [array names is_leaf] {
    if { !$is_leaf($inst) } {
      continue
    }
    lassign [[$inst findITerm A] getAvgXY] found bx by
    set distance [expr { abs($bx - $x) + abs($by - $y) }]
    if { $nearest == "NULL" || $distance < $best } {
      set nearest $inst
      set best $distance
    }
  }
  set tap $nearest
  set tap_error 1e9
  for { set ancestor $nearest } { $ancestor != "NULL" } { set ancestor $parent_of($ancestor) } {
    set arrival [get_property [get_pins [$ancestor getName]/Y] arrival_max_rise]
    if { abs($arrival - $target) < $tap_error } {
      set tap $ancestor
      set tap_error [expr { abs($arrival - $target) }]
    }
  }
  set name [$macro getName]
  regsub -all {[^A-Za-z0-9_]+} $name _ base
  set buffer [odb::dbInst_create $block $macro_master clkbuf_macro_$base]
  set net [odb::dbNet_create $block clknet_macro_$base]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$tap findITerm Y] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr { $x - [[$buffer getMaster] getWidth] - round(2.0 * $dbu) }] \
    [expr { $y - [[$buffer getMaster] getHeight] / 2 }]
  $buffer setPlacementStatus PLACED
  puts [format "macro %s: tap %s" $name [$tap getName]]
}
global_connect
detailed_placement
estimate_parasitics -placement

# Constraints on the built tree
# A second read puts the port budgets on the mean register arrival.
set ::clock_tree_built 1
read_constraints cts_built
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Insertion delay
# Arrivals at every clock pin of a register or macro, clocks propagated.
proc report_insertion { title } {
  global reports
  set report [open $reports/$title.rpt w]
  foreach clock {clk_core clk_ring} {
    set pins [all_registers -clock $clock -edge_triggered -clock_pins]
    set late {}
    set early {}
    foreach pin $pins {
      lappend late [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
      lappend early [get_property $pin arrival_min_rise]
    }
    set late [lsort -real -index 0 $late]
    set early [lsort -real $early]
    set sum 0.0
    foreach item $late {
      set sum [expr { $sum + [lindex $item 0] }]
    }
    puts $report [format "%s sinks %d" $clock [llength $pins]]
    puts $report [format "%s insertion_max_ps %.1f %s" $clock {*}[lindex $late end]]
    puts $report [format "%s insertion_min_late_ps %.1f %s" $clock {*}[lindex $late 0]]
    puts $report [format "%s insertion_mean_ps %.1f" $clock [expr { $sum / [llength $late] }]]
    puts $report [format "%s insertion_min_early_ps %.1f" $clock [lindex $early 0]]
  }
  foreach pin [get_pins */u_ram/clk -hierarchical] {
    puts $report [format "macro %s late %.1f early %.1f" [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  close $report
  puts [read_report $reports/$title.rpt]
}
report_insertion cts_insertion_before_repair
report_clock_skew -digits 1 > $reports/cts_skew_before_repair.rpt

# Setup, then hold at both corners
# Setup is repaired with scan_en held low, as in the functional sign-off
# mode. Left free, its 500 ps budget at 1 GHz reaches the clock gates' SE
# pins, which sit high in the tree, and the clk_ring flops under the 1 ns
# crossing bound, which counts the reference register's latency. Those
# paths fail by up to 130 ps, exist in neither sign-off mode, and stall the
# repair before it reaches the real ones. Hold is repaired with scan_en free,
# so that the shift paths are included. The HB delay cells are freed for
# hold repair alone. They give the most delay for their area, and the
# platform bars them as *xp* cells.
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 10 -repair_tns 100
unset_case_analysis [get_ports scan_en]
set hold_cells [get_lib_cells {HB*xp67_ASAP7_75t_L}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 15 -max_buffer_percent 30
set_dont_use $hold_cells
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $reports/cts_check_placement.rpt
check_supplies
estimate_parasitics -placement

# Reports
report_insertion cts_insertion
report_clock_skew -digits 1 > $reports/cts_skew.rpt
lassign [count_cells] cells slvt area
set report [open $reports/cts_summary.rpt w]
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
close $report
puts [read_report $reports/cts_summary.rpt]
report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/cts_setup_paths.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/cts_hold_paths.rpt

write_db $build/8_cts.odb
