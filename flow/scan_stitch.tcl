# Scan chain stitching by location after global placement

source flow/load.tcl
read_design $build/6_global_place.odb
read_constraints scan_stitch

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16

# Net tracing
# Buffers and inverters (one signal input, one output) are passed through, and
# a clock gate (a GCLK output) through its CLK pin. Anything else ends the
# trace at its driver.
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [list inst [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      return [list port $bterm]
    }
  }
  return {}
}

proc through_pin { inst } {
  if { [$inst findITerm GCLK] != "NULL" } {
    return [$inst findITerm CLK]
  }
  set inputs {}
  set outputs 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend inputs $iterm
    } elseif { [$iterm isOutputSignal] } {
      incr outputs
    }
  }
  if { [llength $inputs] == 1 && $outputs == 1 } {
    return [lindex $inputs 0]
  }
  return NULL
}

proc output_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc inputs_of { inst } {
  return [lmap iterm [$inst getITerms] { if { [$iterm isInputSignal] } { set iterm } else { continue } }]
}

# Results are kept per starting net, since a clock net is shared by
# thousands of flops and listing its pins each time takes minutes.
proc trace_back { net } {
  global trace_cache
  if { $net == "NULL" } {
    return {}
  }
  if { [info exists trace_cache($net)] } {
    return $trace_cache($net)
  }
  set start $net
  set result {}
  while { $net != "NULL" } {
    set result [driver_of $net]
    if { [lindex $result 0] != "inst" } {
      break
    }
    set pin [through_pin [lindex $result 1]]
    if { $pin == "NULL" } {
      break
    }
    set net [$pin getNet]
    set result {}
  }
  set trace_cache($start) $result
  return $result
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc port_center { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 50 "no port $name"
  }
  set box [$bterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# Clock sources from the constraints
set clock_of_port {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of_port [get_full_name $source] [get_name $clock]
  }
}

# Scan flops and their domains
# A scan flop is any cell with SI, SE and CLK pins. The domain is the clock
# whose port the CLK pin reaches through buffers and clock gates.
set flops {}
set domain_of [dict create]
set flops_of [dict create]
foreach inst [$block getInsts] {
  if { [$inst findITerm SI] == "NULL" || [$inst findITerm SE] == "NULL" || [$inst findITerm CLK] == "NULL" } {
    continue
  }
  set driver [trace_back [[$inst findITerm CLK] getNet]]
  if { [lindex $driver 0] != "port" || ![dict exists $clock_of_port [[lindex $driver 1] getName]] } {
    utl::error FLW 51 "clock of [$inst getName] does not trace back to a clock port"
  }
  set clock [dict get $clock_of_port [[lindex $driver 1] getName]]
  dict set domain_of [$inst getName] $clock
  dict lappend flops_of $clock [concat [list $inst] [center $inst]]
  lappend flops $inst
}
if { [dict size $flops_of] != 2 } {
  utl::error FLW 52 "expected flops in two clock domains, found [dict keys $flops_of]"
}

# The larger domain gets 15 chains and the other one chain, the last.
set domains [dict keys $flops_of]
if { [llength [dict get $flops_of [lindex $domains 0]]] < [llength [dict get $flops_of [lindex $domains 1]]] } {
  set domains [lreverse $domains]
}
set main_domain [lindex $domains 0]
set side_domain [lindex $domains 1]
puts "scan: [llength $flops] flops, $main_domain [llength [dict get $flops_of $main_domain]],\
  $side_domain [llength [dict get $flops_of $side_domain]]"

# Synchronizer first stages
# Found by the sync_cell register name and by structure: a flop whose D comes,
# through buffers and inverters only, from a flop of the other domain.
set first_stages [dict create]
set by_name 0
set by_structure 0
foreach inst $flops {
  set name [$inst getName]
  if { [string match {*_sync.stage1*} $name] } {
    dict set first_stages $name 1
    incr by_name
  }
  set driver [trace_back [[$inst findITerm D] getNet]]
  if { [lindex $driver 0] == "inst" } {
    set source [[lindex $driver 1] getName]
    if { [dict exists $domain_of $source] && [dict get $domain_of $source] != [dict get $domain_of $name] } {
      if { ![dict exists $first_stages $name] } {
        puts "scan: $name takes D from the other domain"
      }
      dict set first_stages $name 1
      incr by_structure
    }
  }
}
puts "scan: [dict size $first_stages] synchronizer first stages, $by_name by name, $by_structure by structure"

# Order within a region
# The region is cut into an even number of upright strips of equal count,
# walked up and down alternately, so a chain starts and ends on the same side.
# Of the four mirror images, the one closest to its scan ports is kept.
proc snake { members in_pin out_pin } {
  set xs [lmap member $members { lindex $member 1 }]
  set ys [lmap member $members { lindex $member 2 }]
  set width [expr { max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) }]
  set height [expr { max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) }]
  set count [llength $members]
  set strips [expr { 2 * max(1, round(sqrt($count * $width / (3.0 * $height)) / 2.0)) }]

  set best {}
  foreach {flip_x flip_y} {1 1 1 -1 -1 1 -1 -1} {
    set mirrored [lmap member $members {
      list [lindex $member 0] [expr { $flip_x * [lindex $member 1] }] [expr { $flip_y * [lindex $member 2] }] \
        [lindex $member 1] [lindex $member 2]
    }]
    set mirrored [lsort -integer -index 1 $mirrored]
    set order {}
    for { set strip 0 } { $strip < $strips } { incr strip } {
      set first [expr { $strip * $count / $strips }]
      set last [expr { ($strip + 1) * $count / $strips - 1 }]
      set column [lsort -integer -index 2 [lrange $mirrored $first $last]]
      if { $strip % 2 } {
        set column [lreverse $column]
      }
      lappend order {*}$column
    }
    set order [lmap member $order { list [lindex $member 0] [lindex $member 3] [lindex $member 4] }]
    set cost [expr { [distance $in_pin [lrange [lindex $order 0] 1 2]] + [distance [lrange [lindex $order end] 1 2] $out_pin] }]
    if { $best == {} || $cost < [lindex $best 0] } {
      set best [list $cost $order]
    }
  }
  return [lindex $best 1]
}

# Regions of the main domain
# Columns and rows are chosen so that each region is closest to square. Cuts
# are by count, first across x and then, in each column, across y, so chain
# lengths differ by one at most.
set main_chains [expr { $chain_count - 1 }]
set core [$block getCoreArea]
set core_aspect [expr { double([$core dx]) / [$core dy] }]
set best_score {}
for { set columns 1 } { $columns <= $main_chains } { incr columns } {
  if { $main_chains % $columns != 0 } {
    continue
  }
  set rows [expr { $main_chains / $columns }]
  set score [expr { abs(log($core_aspect * $rows / $columns)) }]
  if { $best_score == {} || $score < $best_score } {
    set best_score $score
    set best_columns $columns
  }
}
set columns $best_columns
set rows [expr { $main_chains / $columns }]

set members [lsort -integer -index 1 [dict get $flops_of $main_domain]]
set total [llength $members]
set regions {}
set taken 0
for { set column 0 } { $column < $columns } { incr column } {
  set column_end [expr { ($column + 1) * $rows * $total / $main_chains }]
  set slice [lsort -integer -index 2 [lrange $members $taken [expr { $column_end - 1 }]]]
  set row_start 0
  for { set row 0 } { $row < $rows } { incr row } {
    set chain [expr { $column * $rows + $row }]
    set row_end [expr { ($chain + 1) * $total / $main_chains - $taken }]
    lappend regions [lrange $slice $row_start [expr { $row_end - 1 }]]
    set row_start $row_end
  }
  set taken $column_end
}

# Regions go to the main chains in the order of their scan_in pins, west to east.
set region_order [lsort -real -index 1 [lmap region $regions {
  list $region [expr { [tcl::mathop::+ {*}[lmap member $region { lindex $member 1 }]] / double([llength $region]) }]
}]]
set pin_order {}
for { set chain 0 } { $chain < $main_chains } { incr chain } {
  lappend pin_order [list $chain [lindex [port_center $block "scan_in\[$chain\]"] 0]]
}
set pin_order [lsort -integer -index 1 $pin_order]

set chains [dict create]
foreach region_entry $region_order pin_entry $pin_order {
  set chain [lindex $pin_entry 0]
  dict set chains $chain [lindex $region_entry 0]
}
dict set chains $main_chains [dict get $flops_of $side_domain]

# Stitching
# Each chain is ordered, moved off a synchronizer's first stage at its end, and
# wired from scan_in through SI and QN to the buffer that drives scan_out. The
# RTL ties scan_out low, and that tie is taken off.
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set chain_file [open $build/scan_chains.txt w]
puts $chain_file "# Generated by flow/scan_stitch.tcl: chain order instance"
set summary {}
set total_wire 0.0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set in_name "scan_in\[$chain\]"
  set out_name "scan_out\[$chain\]"
  set in_pin [port_center $block $in_name]
  set out_pin [port_center $block $out_name]
  set order [snake [dict get $chains $chain] $in_pin $out_pin]

  set end [expr { [llength $order] - 1 }]
  while { $end >= 0 && [dict exists $first_stages [[lindex $order $end 0] getName]] } {
    incr end -1
  }
  if { $end < 0 } {
    utl::error FLW 53 "chain $chain holds only synchronizer first stages"
  }
  set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

  # Chain input
  # The unloaded scan_in got no port buffer in placement, so it gets one here,
  # placed at the port's edge of the core.
  set in_term [$block findBTerm $in_name]
  set net [$in_term getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $in_name]
    $in_term connect $net
  }
  if { [llength [$net getITerms]] != 0 } {
    utl::error FLW 57 "$in_name already has loads"
  }
  set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$chain"]
  set x [expr { min(max([lindex $in_pin 0], [$core xMin]), [$core xMax] - [$port_buffer getWidth]) }]
  set y [expr { min(max([lindex $in_pin 1], [$core yMin]), [$core yMax] - [$port_buffer getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm Y] connect $net

  set wire [distance $in_pin [lrange [lindex $order 0] 1 2]]
  set previous {}
  set index 0
  foreach member $order {
    set inst [lindex $member 0]
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block "scan_net_${chain}_$index"]
      [$inst findITerm QN] connect $net
    }
    if { $previous != {} } {
      set wire [expr { $wire + [distance $previous [lrange $member 1 2]] }]
    }
    set previous [lrange $member 1 2]
    puts $chain_file "$chain $index [$inst getName]"
    incr index
  }
  set wire [expr { $wire + [distance $previous $out_pin] }]

  # Chain output
  # The RTL ties scan_out low. A buffer between the tie and the port takes the
  # last QN instead, and a tie on the port itself gives way to a new port
  # buffer in its place.
  set out_term [$block findBTerm $out_name]
  set out_net [$out_term getNet]
  set driver [driver_of $out_net]
  set load NULL
  while { [lindex $driver 0] == "inst" && [through_pin [lindex $driver 1]] != "NULL" } {
    set load [through_pin [lindex $driver 1]]
    set driver [driver_of [$load getNet]]
  }
  set tie [lindex $driver 1]
  if { [lindex $driver 0] != "inst" || [llength [inputs_of $tie]] != 0 } {
    utl::error FLW 54 "$out_name is not driven by a tie cell"
  }
  if { $load != "NULL" } {
    $load disconnect
    $load connect $net
  } elseif { [llength [$out_net getITerms]] == 1 } {
    if { [llength [$out_net getBTerms]] == 1 } {
      [output_of $tie] disconnect
    } else {
      $out_term disconnect
      if { [$out_net getName] == $out_name } {
        $out_net rename scan_out_tie
      }
      set out_net [odb::dbNet_create $block $out_name]
      $out_term connect $out_net
    }
    set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
    $buffer setLocation {*}[$tie getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
  } else {
    utl::error FLW 56 "the tie on $out_name drives other loads"
  }

  set wire [expr { $wire / double($dbu) }]
  set total_wire [expr { $total_wire + $wire }]
  set clock [expr { $chain < $main_chains ? $main_domain : $side_domain }]
  lappend summary [format "%5d  %-9s %6d  %9.1f" $chain $clock [llength $order] $wire]
}
close $chain_file

# Scan enable
# Every SE must reach the scan_en port through buffers only.
array unset trace_cache
set enable_port [$block findBTerm scan_en]
set loose 0
foreach inst $flops {
  set driver [trace_back [[$inst findITerm SE] getNet]]
  if { [lindex $driver 0] != "port" || [lindex $driver 1] != $enable_port } {
    puts "scan: SE of [$inst getName] does not come from scan_en"
    incr loose
  }
}
if { $loose > 0 } {
  utl::error FLW 55 "$loose scan flops have SE off scan_en"
}

# Tie cells left without loads
set removed 0
foreach inst [$block getInsts] {
  set output [output_of $inst]
  if { $output == "NULL" || [through_pin $inst] != "NULL" } {
    continue
  }
  set net [$output getNet]
  if { [llength [inputs_of $inst]] == 0 && ($net == "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)) } {
    odb::dbInst_destroy $inst
    if { $net != "NULL" } {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
puts "scan: $removed unloaded tie cells removed"
global_connect

# Report
set report [open $reports/scan_stitch.rpt w]
puts $report "chain  clock      flops  wire (um)"
puts $report [join $summary \n]
puts $report [format "total             %6d  %9.1f" [llength $flops] $total_wire]
close $report
puts [read_report $reports/scan_stitch.rpt]

write_db $build/6_1_scan_stitch.odb
