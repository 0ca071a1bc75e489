# High-fanout nets rebuilt as buffer trees by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Tree limits
# A leaf buffer takes at most 32 loads within 60 um of half-perimeter, and a
# buffer above it at most 16 within 150 um. A group of fewer than four loads
# hangs on the level above instead of getting a buffer of its own.
set fanout_threshold 32
set leaf_loads 32
set leaf_span 60.0
set upper_loads 16
set upper_span 150.0
set smallest_group 4
set slew_target 160.0
set buffer_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# Tree buffers
# A buffer belongs to a tree unless a port sits on either side of it, so the
# port buffers that the constraints' checks ask for are kept.
proc is_tree_buffer { inst } {
  if { ![string match BUF* [[$inst getMaster] getName]] } {
    return 0
  }
  foreach pin {A Y} {
    set net [[$inst findITerm $pin] getNet]
    if { $net != "NULL" && [llength [$net getBTerms]] > 0 } {
      return 0
    }
  }
  return 1
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Sinks below a net, through tree buffers, and the buffers passed
proc tree_of { net } {
  set sinks {}
  set buffers {}
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_tree_buffer $inst] } {
        lappend buffers $inst
        set output [[$inst findITerm Y] getNet]
        if { $output != "NULL" } {
          lappend queue $output
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $sinks $buffers]
}

proc pin_position { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    set box [[$iterm getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  return [list $x $y]
}

# Clustering by recursive bisection
# Items are {object x y}. A group is cut across its longer side until it
# holds at most max_loads items within max_span um of half-perimeter. The
# cut leaves whole groups of max_loads on one side where it can, so most
# buffers come out full.
proc cluster { items max_loads max_span } {
  global dbu
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set dx [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu) }]
  set dy [expr { ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu) }]
  set count [llength $items]
  if { $count <= $max_loads && $dx + $dy <= $max_span } {
    return [list $items]
  }
  if { $count == 1 } {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr { $dx >= $dy ? 1 : 2 }] $items]
  set groups [expr { ($count + $max_loads - 1) / $max_loads }]
  if { $groups > 1 } {
    set left [expr { min($count - 1, ($groups / 2) * $max_loads) }]
  } else {
    set left [expr { $count / 2 }]
  }
  return [concat [cluster [lrange $sorted 0 [expr { $left - 1 }]] $max_loads $max_span] \
    [cluster [lrange $sorted $left end] $max_loads $max_span]]
}

proc centroid { items } {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr { $x + [lindex $item 1] }]
    set y [expr { $y + [lindex $item 2] }]
  }
  return [list [expr { round($x / [llength $items]) }] [expr { round($y / [llength $items]) }]]
}

# One level of a tree
# Each group gets a buffer at its centroid, fed from the root net. The new
# buffers' inputs are the items of the next level up, together with the
# loads of groups too small to be worth a buffer of their own.
proc add_level { root items max_loads max_span master } {
  global block fanout_index fanout_buffers smallest_group
  set next {}
  foreach group [cluster $items $max_loads $max_span] {
    if { [llength $group] < $smallest_group } {
      lappend next {*}$group
      continue
    }
    incr fanout_index
    set buffer [odb::dbInst_create $block $master fanout_buffer_$fanout_index]
    set net [odb::dbNet_create $block fanout_net_$fanout_index]
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    lassign [centroid $group] x y
    $buffer setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
    $buffer setPlacementStatus PLACED
    lappend fanout_buffers $buffer
    lappend next [list [$buffer findITerm A] $x $y]
  }
  return $next
}

proc unit_of { iterm } {
  set name [[$iterm getInst] getName]
  if { [regexp {^([^/]+)/} $name all unit] } {
    return [string map {\\ {}} $unit]
  }
  if { [regexp {^(u_[a-z_]+|gen_[a-z]+\\?\[[0-9]+\\?\])\.} $name all unit] } {
    return [string map {\\ {}} $unit]
  }
  return top
}

# Roots
# A root is a net driven by anything but a tree buffer, so the scan enable's
# root is the net behind its port buffer and a unit reset's is the output of
# its register.
#
# A tree by location puts two buffer levels on every path through the net,
# which cost a select into the bank address pins 50 ps of setup. So a root
# is rebuilt only where its worst setup slack on placement wires, with
# scan_en held low as in the functional mode, is at least tree_slack, or
# where every sink is a scan enable pin. The other roots keep the buffers
# that timing-driven placement gave them, and repair after routing sees them.
set tree_slack 150.0
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
set roots {}
set critical {}
foreach net [$block getNets] {
  if { [$net getSigType] != "SIGNAL" } {
    continue
  }
  set driver [net_driver $net]
  if { $driver != "NULL" && [is_tree_buffer [$driver getInst]] } {
    continue
  }
  if { $driver == "NULL" && [llength [$net getBTerms]] == 0 } {
    continue
  }
  lassign [tree_of $net] sinks buffers
  if { [llength $sinks] <= $fanout_threshold } {
    continue
  }
  set scan_enable 1
  foreach iterm $sinks {
    if { [[$iterm getMTerm] getName] != "SE" } {
      set scan_enable 0
      break
    }
  }
  if { !$scan_enable } {
    set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    set slack [get_property $pin slack_max]
    if { $slack < $tree_slack } {
      lappend critical [list [$net getName] [llength $sinks] $slack]
      continue
    }
  }
  lappend roots [list $net $sinks $buffers]
}
unset_case_analysis [get_ports scan_en]

# Old trees taken apart
# The buffers that global placement left on these nets go, and every sink
# moves back to its root.
set removed 0
foreach root $roots {
  lassign $root net sinks buffers
  foreach iterm $sinks {
    if { [$iterm getNet] != $net } {
      $iterm disconnect
      $iterm connect $net
    }
  }
  foreach inst $buffers {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if { $output != "NULL" } {
      odb::dbNet_destroy $output
    }
    incr removed
  }
}

# New trees
set fanout_index 0
set fanout_buffers {}
set leaf_master [$db findMaster BUFx4_ASAP7_75t_L]
set upper_master [$db findMaster BUFx8_ASAP7_75t_L]
set summary {}
foreach root $roots {
  lassign $root net sinks buffers
  set items [lmap iterm $sinks { list $iterm {*}[pin_position $iterm] }]
  set first [llength $fanout_buffers]
  set items [add_level $net $items $leaf_loads $leaf_span $leaf_master]
  set levels 1
  while { [llength $items] > $upper_loads } {
    set added [llength $fanout_buffers]
    set items [add_level $net $items $upper_loads $upper_span $upper_master]
    if { [llength $fanout_buffers] == $added } {
      break
    }
    incr levels
  }
  set xs [lmap iterm $sinks { lindex [pin_position $iterm] 0 }]
  set ys [lmap iterm $sinks { lindex [pin_position $iterm] 1 }]
  set units [lsort -unique [lmap iterm $sinks { unit_of $iterm }]]
  set driver [net_driver $net]
  set source [expr { $driver == "NULL" ? "port" : "[[$driver getInst] getName]/[[$driver getMTerm] getName]" }]
  lappend summary [list [$net getName] $source [llength $sinks] \
    [format "%.0f,%.0f to %.0f,%.0f" \
      [expr { [tcl::mathfunc::min {*}$xs] / double($dbu) }] [expr { [tcl::mathfunc::min {*}$ys] / double($dbu) }] \
      [expr { [tcl::mathfunc::max {*}$xs] / double($dbu) }] [expr { [tcl::mathfunc::max {*}$ys] / double($dbu) }]] \
    [expr { [llength $units] > 4 ? "[llength $units] units" : [join $units { }] }] \
    [llength $buffers] [expr { [llength $fanout_buffers] - $first }] $levels]
}
global_connect

# Sizes
# Each buffer grows until the worst slew at its loads, on placement wires,
# is within half the 320 ps limit. Routing has added a third
# and more to the slew of a crowded net.
estimate_parasitics -placement
proc load_slew { buffer } {
  set worst 0.0
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr { max($worst, [get_property $pin slew_max]) }]
    }
  }
  return $worst
}
set resized 0
for { set pass 0 } { $pass < 3 } { incr pass } {
  set changed 0
  foreach buffer $fanout_buffers {
    if { [load_slew $buffer] <= $slew_target } {
      continue
    }
    set index [lsearch -exact $buffer_sizes [[$buffer getMaster] getName]]
    if { $index >= 0 && $index + 1 < [llength $buffer_sizes] } {
      $buffer swapMaster [$db findMaster [lindex $buffer_sizes [expr { $index + 1 }]]]
      incr changed
    }
  }
  incr resized $changed
  if { $changed == 0 } {
    break
  }
  estimate_parasitics -placement
}
set over 0
set worst 0.0
foreach buffer $fanout_buffers {
  set slew [load_slew $buffer]
  set worst [expr { max($worst, $slew) }]
  if { $slew > $slew_target } {
    incr over
  }
}

# Report
set report [open $reports/detail_place_fanout.rpt w]
puts $report [format "roots %d, sinks %d, buffers removed %d, buffers added %d, resized %d" \
  [llength $roots] [tcl::mathop::+ 0 {*}[lmap row $summary { lindex $row 2 }]] $removed [llength $fanout_buffers] $resized]
puts $report [format "worst load slew %.1f ps, buffers over %.0f ps: %d" $worst $slew_target $over]
puts $report [format "left to timing repair, under %.0f ps of setup slack: %d nets" $tree_slack [llength $critical]]
puts $report ""
puts $report [format "%-44s %-52s %6s %-22s %-28s %4s %4s %6s" net driver sinks "loads (um)" units old new levels]
foreach row [lsort -integer -decreasing -index 2 $summary] {
  puts $report [format "%-44s %-52s %6d %-22s %-28s %4d %4d %6d" {*}$row]
}
puts $report ""
puts $report [format "%-44s %6s %10s" "left to repair" sinks "slack (ps)"]
foreach row [lsort -real -index 2 $critical] {
  puts $report [format "%-44s %6d %10.1f" {*}$row]
}
close $report
puts [join [lrange [split [read_report $reports/detail_place_fanout.rpt] \n] 0 2] \n]
