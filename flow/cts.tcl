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

# Bank macro taps
# Every macro input needs 55 ps of hold at the derated check, while the paths
# into and out of the macro have slack, so each macro is clocked 50 ps ahead
# of the mean register arrival, within 10 ps. Each macro gets one buffer
# beside its clock pin, hung on a trunk net of the ungated clk_core tree.
# Buffer levels lie 20 to 40 ps apart, so no single level lands every macro
# near the target. Each macro tries the nearest trunk nets that can reach it
# and the buffer sizes, every trial measured on all 16 macros at once.
set macro_lead 50.0
set macro_lead_tolerance 10.0
estimate_parasitics -placement
set_propagated_clock [all_clocks]
set registers [all_registers -clock clk_core -edge_triggered -clock_pins]
set total 0.0
foreach pin $registers {
  set total [expr { $total + [get_property $pin arrival_max_rise] }]
}
set register_mean [expr { $total / [llength $registers] }]
set macro_target [expr { $register_mean - $macro_lead }]
puts [format "register clock arrival: mean %.1f ps over %d pins, macro target %.1f ps" \
  $register_mean [llength $registers] $macro_target]

# Trunk nets of the ungated tree
# Nets below the root that drive a buffer, with the arrival at their driver.
set taps {}
set queue [list $trunk]
while { [llength $queue] > 0 } {
  set queue [lassign $queue net]
  set buffers 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] } {
      set output [[$inst findITerm Y] getNet]
      if { $output != "NULL" } {
        incr buffers
        lappend queue $output
      }
    }
  }
  if { $buffers > 0 } {
    lappend taps [list $net [pin_arrival [[driver_of $net] findITerm Y]]]
  }
}

proc pin_center { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance_to_net { net x y } {
  set best 1e12
  foreach iterm [$net getITerms] {
    lassign [pin_center $iterm] px py
    set best [expr { min($best, abs($px - $x) + abs($py - $y)) }]
  }
  return $best
}

# Candidates
# A buffer and its input wire add 15 to 110 ps, which bounds the taps worth
# trying. The nearest eight of those are tried.
set macro_candidates 8
set macro_buffer [$db findMaster BUFx12f_ASAP7_75t_SL]
set macro_taps [dict create]
foreach macro $macros {
  set pin [$macro findITerm clk]
  lassign [pin_center $pin] x y
  set near {}
  foreach entry $taps {
    lassign $entry net arrival
    if { $arrival >= $macro_target - 110.0 && $arrival <= $macro_target - 15.0 } {
      lappend near [list [distance_to_net $net $x $y] $net]
    }
  }
  set near [lrange [lsort -real -index 0 $near] 0 [expr { $macro_candidates - 1 }]]
  if { [llength $near] == 0 } {
    utl::error FLW 101 "no trunk net can clock [$macro getName] near [format %.1f $macro_target] ps"
  }

  # Buffer outside the pin edge
  set name [$macro getName]
  regsub -all {[^A-Za-z0-9_]+} $name _ base
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$base]
  set net [odb::dbNet_create $block clknet_macro_$base]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set box [$macro getBBox]
  set gap [expr { round(2.0 * $dbu) }]
  if { $x < ([$box xMin] + [$box xMax]) / 2 } {
    set buffer_x [expr { [$box xMin] - [$macro_buffer getWidth] - $gap }]
  } else {
    set buffer_x [expr { [$box xMax] + $gap }]
  }
  $buffer setLocation $buffer_x [expr { $y - [$macro_buffer getHeight] / 2 }]
  $buffer setPlacementStatus PLACED
  dict set macro_taps $name [dict create pin $pin buffer $buffer candidates $near]
}

proc macro_arrival { record } {
  return [pin_arrival [dict get $record pin]]
}

proc connect_tap { record net } {
  set input [[dict get $record buffer] findITerm A]
  if { [$input getNet] != "NULL" } {
    $input disconnect
  }
  $input connect $net
}

# Tap trials
# Every tap is tried with a BUFx12f, and each macro keeps the tap that lands
# closest to the target. The buffer sizes are then tried on the kept taps.
set arrival_at [dict create]
for { set trial 0 } { $trial < $macro_candidates } { incr trial } {
  set tried {}
  dict for {name record} $macro_taps {
    set candidates [dict get $record candidates]
    if { $trial < [llength $candidates] } {
      connect_tap $record [lindex $candidates $trial 1]
      lappend tried $name
    }
  }
  if { [llength $tried] == 0 } {
    break
  }
  estimate_parasitics -placement
  foreach name $tried {
    dict set arrival_at $name $trial [macro_arrival [dict get $macro_taps $name]]
  }
}
set tap_of [dict create]
dict for {name record} $macro_taps {
  set best 0
  dict for {trial arrival} [dict get $arrival_at $name] {
    if { abs($arrival - $macro_target) < abs([dict get $arrival_at $name $best] - $macro_target) } {
      set best $trial
    }
  }
  dict set tap_of $name [lindex [dict get $record candidates] $best 1]
  connect_tap $record [dict get $tap_of $name]
}

# Size trials
# Every size is tried on every macro at once, with the macro's arrival and
# the slew that the buffer gives at its load (the macro's clock pin, or for a
# feed buffer the tap buffer's input). The macro's clock pin is a heavy load:
# on the trial of the second level below a BUFx2 gave it 104 ps at SS and a
# BUFx5 45 ps, so sizes whose slew there exceeds 55 ps at SS on placement
# parasitics are not kept, which leaves 60 ps of clock-pin slew at TT with
# room for extraction.
set macro_slew_limit 55.0
set sizes {}
foreach size {2 3 4 5 6f 8 10 12f 16f} {
  lappend sizes BUFx${size}_ASAP7_75t_SL
}

proc load_pin { record key } {
  if { $key == "feed" } {
    set buffer [dict get $record buffer]
    return [get_pins "[$buffer getName]/A"]
  }
  set pin [dict get $record pin]
  return [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
}

proc size_trials { keys } {
  global db macro_taps sizes
  set trials [dict create]
  foreach size $sizes {
    dict for {name key} $keys {
      [dict get $macro_taps $name $key] swapMaster [$db findMaster $size]
    }
    estimate_parasitics -placement
    dict for {name key} $keys {
      set record [dict get $macro_taps $name]
      dict set trials $name $size [list [macro_arrival $record] \
        [get_property [load_pin $record $key] slew_max_rise]]
    }
  }
  return $trials
}

# Settling
# Macros that share a tap load each other, and the register mean moves with
# them, so each round corrects the sizes by what the last one measured. A
# round sizes, for each macro given, the buffer under its key (its tap
# buffer, or the feed buffer of the second level below) from that buffer's
# size trials, within the slew limit, and keeps the size in the macro's
# record.
proc register_mean_now { } {
  global registers
  set total 0.0
  foreach pin $registers {
    set total [expr { $total + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $total / [llength $registers] }]
}

proc settle_taps { keys trials } {
  global db macro_taps macro_target macro_lead macro_lead_tolerance macro_slew_limit register_mean
  set residual [dict create]
  dict for {name key} $keys {
    dict set residual $name 0.0
  }
  for { set round 1 } { $round <= 3 } { incr round } {
    set predicted [dict create]
    dict for {name key} $keys {
      # The size with the least slew stands in if none meets the limit.
      set best_error 1e9
      set least_slew 1e9
      dict for {size trial} [dict get $trials $name] {
        lassign $trial arrival slew
        set estimate [expr { $arrival + [dict get $residual $name] }]
        if { $slew <= $macro_slew_limit && abs($estimate - $macro_target) < $best_error } {
          set best_error [expr { abs($estimate - $macro_target) }]
          dict set predicted $name $estimate
          dict set macro_taps $name size_$key $size
        }
        if { $best_error == 1e9 && $slew < $least_slew } {
          set least_slew $slew
          dict set predicted $name $estimate
          dict set macro_taps $name size_$key $size
        }
      }
      [dict get $macro_taps $name $key] swapMaster [$db findMaster [dict get $macro_taps $name size_$key]]
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
    set register_mean [register_mean_now]
    set macro_target [expr { $register_mean - $macro_lead }]
    set worst 0.0
    set worst_given 0.0
    dict for {name record} $macro_taps {
      set arrival [macro_arrival $record]
      set off [expr { abs($arrival - $macro_target) }]
      set worst [expr { max($worst, $off) }]
      if { [dict exists $keys $name] } {
        dict set residual $name [expr { [dict get $residual $name] + $arrival - [dict get $predicted $name] }]
        set worst_given [expr { max($worst_given, $off) }]
      }
    }
    puts [format "macro taps, round %d: register mean %.1f ps, worst macro %.1f ps off the target" \
      $round $register_mean $worst]
    if { $worst_given <= $macro_lead_tolerance / 2 } {
      break
    }
  }
}

set buffer_keys [dict create]
foreach name [dict keys $macro_taps] {
  dict set buffer_keys $name buffer
}
settle_taps $buffer_keys [size_trials $buffer_keys]

# Second tap level
# On flow run 9 the trunk nets nearest the west column reached banks 0, 4
# and 6 at 222 to 234 ps, so their best tap buffer landed 14 to 22 ps after
# the target and banks 0 and 6 ended outside the tolerance once routed. A
# macro still more than half the tolerance off the target gets a feed buffer
# ahead of its tap buffer, on another trunk net and beside that net's pin
# nearest the macro, so that the feed buffer drives the wire to the tap
# buffer. The two buffers and that wire add about 50 to 130 ps, which bounds
# the nets tried. Each such macro tries the nearest six with a BUFx4, keeps
# the one that lands closest and then sizes the feed buffer.
set feed_candidates 6
set off_target {}
dict for {name record} $macro_taps {
  set alone [macro_arrival $record]
  if { abs($alone - $macro_target) > $macro_lead_tolerance / 2 } {
    lappend off_target [list $name $alone]
  }
}

proc nearest_pin { net x y } {
  set best 1e12
  set found {}
  foreach iterm [$net getITerms] {
    lassign [pin_center $iterm] px py
    set distance [expr { abs($px - $x) + abs($py - $y) }]
    if { $distance < $best } {
      set best $distance
      set found [list $px $py]
    }
  }
  return $found
}

proc place_feed { record net } {
  set feed [dict get $record feed]
  lassign [[dict get $record pin] getAvgXY] found x y
  lassign [nearest_pin $net $x $y] px py
  set master [$feed getMaster]
  $feed setLocation [expr { $px - [$master getWidth] / 2 }] [expr { $py - [$master getHeight] / 2 }]
  $feed setPlacementStatus PLACED
  set input [$feed findITerm A]
  if { [$input getNet] != "NULL" } {
    $input disconnect
  }
  $input connect $net
}

set feed_of [dict create]
set fed {}
set feed_master [$db findMaster BUFx4_ASAP7_75t_SL]
foreach entry $off_target {
  lassign $entry name alone
  set record [dict get $macro_taps $name]
  lassign [pin_center [dict get $record pin]] x y
  set near {}
  foreach tap $taps {
    lassign $tap net arrival
    if { $net != [dict get $tap_of $name] && $arrival >= $macro_target - 130.0 && $arrival <= $macro_target - 50.0 } {
      lappend near [list [distance_to_net $net $x $y] $net]
    }
  }
  set near [lrange [lsort -real -index 0 $near] 0 [expr { $feed_candidates - 1 }]]
  if { [llength $near] == 0 } {
    utl::warn FLW 128 "no trunk net for a feed buffer of $name"
    continue
  }
  regsub -all {[^A-Za-z0-9_]+} $name _ base
  set feed [odb::dbInst_create $block $feed_master clkbuf_macro_feed_$base]
  set feed_net [odb::dbNet_create $block clknet_macro_feed_$base]
  $feed_net setSigType CLOCK
  [$feed findITerm Y] connect $feed_net
  set input [[dict get $record buffer] findITerm A]
  $input disconnect
  $input connect $feed_net
  dict set record feed $feed
  dict set record feed_net $feed_net
  dict set record feed_candidates $near
  dict set record alone $alone
  dict set macro_taps $name $record
  lappend fed $name
}

# Net trials, all fed macros at once
set feed_arrival [dict create]
for { set trial 0 } { $trial < $feed_candidates } { incr trial } {
  set tried {}
  foreach name $fed {
    set record [dict get $macro_taps $name]
    set candidates [dict get $record feed_candidates]
    if { $trial < [llength $candidates] } {
      place_feed $record [lindex $candidates $trial 1]
      lappend tried $name
    }
  }
  if { [llength $tried] == 0 } {
    break
  }
  estimate_parasitics -placement
  foreach name $tried {
    dict set feed_arrival $name $trial [macro_arrival [dict get $macro_taps $name]]
  }
}

foreach name $fed {
  set record [dict get $macro_taps $name]
  set best 0
  dict for {trial arrival} [dict get $feed_arrival $name] {
    if { abs($arrival - $macro_target) < abs([dict get $feed_arrival $name $best] - $macro_target) } {
      set best $trial
    }
  }
  dict set feed_of $name [lindex [dict get $record feed_candidates] $best 1]
  place_feed $record [dict get $feed_of $name]
}

# Feed sizes, then every macro again
# A feed that ends no closer to the target than its macro was alone is taken
# out again. A macro that left a shared tap unloads it, so the macros still
# on that tap come earlier (bank 7 by 9 ps on the trial of this level), and
# every tap buffer is sized once more beside the feed buffers.
if { [llength $fed] > 0 } {
  set feed_keys [dict create]
  foreach name $fed {
    dict set feed_keys $name feed
  }
  settle_taps $feed_keys [size_trials $feed_keys]
  foreach name $fed {
    set record [dict get $macro_taps $name]
    if { abs([macro_arrival $record] - $macro_target) < abs([dict get $record alone] - $macro_target) } {
      continue
    }
    puts [format "macro %s: no feed lands closer than %.1f ps alone" $name [dict get $record alone]]
    set input [[dict get $record buffer] findITerm A]
    $input disconnect
    $input connect [dict get $tap_of $name]
    odb::dbInst_destroy [dict get $record feed]
    odb::dbNet_destroy [dict get $record feed_net]
    dict unset record feed
    dict unset record feed_net
    dict set macro_taps $name $record
    dict unset feed_of $name
  }
  set all_keys [dict create]
  dict for {name record} $macro_taps {
    dict set all_keys $name [expr { [dict exists $record feed] ? "feed" : "buffer" }]
  }
  settle_taps $all_keys [size_trials $all_keys]
}
dict for {name record} $macro_taps {
  set arrival [macro_arrival $record]
  set slew [get_property [load_pin $record buffer] slew_max_rise]
  if { [dict exists $feed_of $name] } {
    set source [format "feed on %s, %s, then %s" [[dict get $feed_of $name] getName] \
      [dict get $record size_feed] [dict get $record size_buffer]]
  } else {
    set source [format "tap %s, %s" [[dict get $tap_of $name] getName] [dict get $record size_buffer]]
  }
  puts [format "macro %s: %s, %.1f ps, lead %.1f ps, slew %.1f ps" $name $source $arrival \
    [expr { $register_mean - $arrival }] $slew]
}

# Clock nets by branch
# The walk runs from both clock ports through buffers, inverters and clock
# gates, as the router's does. A branch is the port or gate a net hangs
# below, with its polarity. Buffers that the builder hangs as dummy loads
# have no output and count as neither tree cells nor sinks.
proc clock_net_classes { } {
  set block [ord::get_db_block]
  set classes [dict create]
  set queue {}
  foreach port {clk_core clk_ring} {
    lappend queue [list [[$block findBTerm $port] getNet] $port 0]
  }
  while { [llength $queue] > 0 } {
    set queue [lassign $queue entry]
    lassign $entry net branch parity
    set sinks {}
    set tree 0
    set loads 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if { [string match BUF* $name] || [string match *INV* $name] } {
        set output [[$inst findITerm Y] getNet]
        if { $output != "NULL" } {
          incr tree
          lappend queue [list $output $branch [expr { [string match *INV* $name] ? 1 - $parity : $parity }]]
        }
      } elseif { [string match ICG* $name] && [[$iterm getMTerm] getName] == "CLK" } {
        incr tree
        set output [[$inst findITerm GCLK] getNet]
        if { $output != "NULL" } {
          lappend queue [list $output [$inst getName] $parity]
        }
      } else {
        lappend sinks $iterm
      }
    }
    dict set classes $net [dict create branch "$branch $parity" sinks $sinks tree $tree loads $loads]
  }
  return $classes
}

# Sinks on trunk nets
# Register and macro clock pins on a net that also drives buffers or
# inverters. Clock gates are tree cells and may hang on a trunk.
proc trunk_sinks { classes } {
  set found {}
  dict for {net class} $classes {
    if { [llength [dict get $class sinks]] == 0 } {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if { [$iterm isInputSignal] && ([string match BUF* $name] || [string match *INV* $name]) \
             && [[$inst findITerm Y] getNet] != "NULL" } {
        lappend found {*}[dict get $class sinks]
        break
      }
    }
  }
  return $found
}

# Sinks off trunk nets
# A register on a net that also drives buffers makes the router take that
# net for a leaf, so the trunk below it leaves M6 and M7, and the register
# sees the slew of a whole level. Each such pin moves to the nearest leaf net
# of its own branch that has room for it. Macro tap nets are left out, since
# their clock runs early.
set leaf_limit 32
set classes [clock_net_classes]
set leaves {}
dict for {net class} $classes {
  set sinks [dict get $class sinks]
  if { [llength $sinks] == 0 || [dict get $class tree] > 0 } {
    continue
  }
  set macro_net 0
  foreach iterm $sinks {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      set macro_net 1
    }
  }
  if { !$macro_net } {
    lassign [[[driver_of $net] findITerm Y] getAvgXY] found x y
    lappend leaves [list $net [dict get $class branch] $x $y]
    set leaf_loads($net) [dict get $class loads]
  }
}
set moved_sinks 0
foreach iterm [trunk_sinks $classes] {
  set branch [dict get [dict get $classes [$iterm getNet]] branch]
  lassign [$iterm getAvgXY] found x y
  set nearest NULL
  set best 0
  foreach leaf $leaves {
    lassign $leaf net leaf_branch leaf_x leaf_y
    if { $leaf_branch ne $branch || $leaf_loads($net) >= $leaf_limit } {
      continue
    }
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $nearest == "NULL" || $distance < $best } {
      set nearest $net
      set best $distance
    }
  }
  if { $nearest == "NULL" } {
    utl::error FLW 102 "no leaf net of branch $branch for [[$iterm getInst] getName]"
  }
  puts [format "sink %s/%s: %s to %s, %.1f um" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [[$iterm getNet] getName] [$nearest getName] [expr { double($best) / $dbu }]]
  $iterm disconnect
  $iterm connect $nearest
  incr leaf_loads($nearest)
  incr moved_sinks
}
puts "sinks moved off trunk nets: $moved_sinks"

# Far sinks of a leaf
# The builder's clusters are held to 40 um, yet a leaf can still reach a
# flop far from its buffer: in flow run 6 a leaf of gen_pipe[3] ran 63 um
# across banks 10 and 11, and its six farthest flops saw up to 66 ps of
# clock slew at TT against the 60 ps limit. A flop more than leaf_reach from
# its leaf's buffer moves to the nearest leaf of its own branch whose buffer
# lies within the reach, is at least 5 um closer, has room, is clocked
# within 10 ps of the old one and is not behind a bank macro, since leaf
# wires go round the macros. A leaf keeps its last flop. A leaf that still
# reaches beyond leaf_reach gets the strongest buffer of the tree.
set leaf_reach [expr { round(30.0 * $dbu) }]
set leaf_gain [expr { round(5.0 * $dbu) }]
set leaf_skew 10.0
set macro_boxes {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc behind_macro { x0 y0 x1 y1 } {
  global macro_boxes
  set left [expr { min($x0, $x1) }]
  set right [expr { max($x0, $x1) }]
  set bottom [expr { min($y0, $y1) }]
  set top [expr { max($y0, $y1) }]
  foreach box $macro_boxes {
    lassign $box bx0 by0 bx1 by1
    if { $left < $bx1 && $right > $bx0 && $bottom < $by1 && $top > $by0 } {
      return 1
    }
  }
  return 0
}
estimate_parasitics -placement
set leaf_classes [clock_net_classes]
foreach leaf $leaves {
  set net [lindex $leaf 0]
  set leaf_arrival($net) [pin_arrival [[driver_of $net] findITerm Y]]
  set leaf_sinks($net) [llength [dict get [dict get $leaf_classes $net] sinks]]
}
set far_moved 0
foreach leaf $leaves {
  lassign $leaf net branch x y
  foreach iterm [dict get [dict get $leaf_classes $net] sinks] {
    lassign [$iterm getAvgXY] found sx sy
    set distance [expr { abs($sx - $x) + abs($sy - $y) }]
    if { $distance <= $leaf_reach || $leaf_sinks($net) <= 1 } {
      continue
    }
    set nearest NULL
    set best [expr { min($distance - $leaf_gain, $leaf_reach + 1) }]
    foreach other $leaves {
      lassign $other other_net other_branch ox oy
      if { $other_net == $net || $other_branch ne $branch || $leaf_loads($other_net) >= $leaf_limit
           || abs($leaf_arrival($other_net) - $leaf_arrival($net)) > $leaf_skew } {
        continue
      }
      set other_distance [expr { abs($sx - $ox) + abs($sy - $oy) }]
      if { $other_distance < $best && ![behind_macro $sx $sy $ox $oy] } {
        set nearest $other_net
        set best $other_distance
      }
    }
    if { $nearest == "NULL" } {
      continue
    }
    puts [format "far sink %s/%s: %s at %.1f um, %.1f ps, to %s at %.1f um, %.1f ps" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] \
      [expr { double($distance) / $dbu }] $leaf_arrival($net) [$nearest getName] \
      [expr { double($best) / $dbu }] $leaf_arrival($nearest)]
    $iterm disconnect
    $iterm connect $nearest
    incr leaf_loads($net) -1
    incr leaf_loads($nearest)
    incr leaf_sinks($net) -1
    incr leaf_sinks($nearest)
    incr far_moved
  }
}
set strong_leaf [$db findMaster BUFx16f_ASAP7_75t_SL]
set far_left 0
set leaves_upsized 0
set leaf_classes [clock_net_classes]
foreach leaf $leaves {
  lassign $leaf net branch x y
  set reach 0
  foreach iterm [dict get [dict get $leaf_classes $net] sinks] {
    lassign [$iterm getAvgXY] found sx sy
    set distance [expr { abs($sx - $x) + abs($sy - $y) }]
    if { $distance > $leaf_reach } {
      incr far_left
    }
    set reach [expr { max($reach, $distance) }]
  }
  set driver [driver_of $net]
  set master [[$driver getMaster] getName]
  if { $reach <= $leaf_reach || $master eq [$strong_leaf getName] } {
    continue
  }
  if { ![string match BUF* $master] } {
    puts "leaf [$net getName] reaches [format %.1f [expr { double($reach) / $dbu }]] um, driven by $master, left as it is"
    continue
  }
  puts [format "leaf %s reaches %.1f um: %s to %s" [$net getName] [expr { double($reach) / $dbu }] \
    $master [$strong_leaf getName]]
  if { ![$driver swapMaster $strong_leaf] } {
    utl::error FLW 105 "cannot swap [$driver getName] to [$strong_leaf getName]"
  }
  incr leaves_upsized
}
if { $leaves_upsized > 0 } {
  global_connect
  detailed_placement
}
puts "far sinks moved to a nearer leaf: $far_moved, left beyond the reach: $far_left, leaf buffers upsized: $leaves_upsized"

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
puts $report "sinks_moved_off_trunk_nets $moved_sinks"
puts $report "far_sinks_moved_to_a_nearer_leaf $far_moved"
puts $report "far_sinks_left_beyond_the_reach $far_left"
puts $report "leaf_buffers_upsized $leaves_upsized"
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

# No sink on a trunk net
# Repair after the tree must not have put a register back on a trunk.
set on_trunks [trunk_sinks [clock_net_classes]]
if { [llength $on_trunks] > 0 } {
  utl::error FLW 103 "[llength $on_trunks] sinks on trunk nets, first [[[lindex $on_trunks 0] getInst] getName]"
}

write_db $build/8_cts.odb
