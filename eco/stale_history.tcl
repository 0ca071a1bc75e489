# Release 1.1 ECO: confidence of stale history cleared at the tile mover's
# load, as gates added to the routed block of release 1.0

source flow/load.tcl
source $platform/rules.tcl
source eco/stale_common.tcl
read_design $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
pad_cells

foreach object [concat [$block getInsts] [$block getNets]] {
  if { [patch_object $object] } {
    utl::error ECO 1 "the start database already holds [$object getName]"
  }
}
set start_cells [cell_keys]
set start_nets [net_signatures]
puts "start database: [dict size $start_cells] instances, [dict size $start_nets] signal nets"

# Incremental global routing
# The round is open around the edits, so that it routes exactly the nets
# that they change, with the routing settings of the global route stage.
set_routing_layers -signal M2-M7 -clock [join $clock_trunk_layers -]
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# Load word nets
# The tile mover hands each history word to resolve on the top-level
# signal load_data, whose name comes from the RTL and survives synthesis.
# Its age is already raised, so a stored age of 63 is all six age bits high.
proc load_net { bit } {
  set net [[ord::get_db_block] findNet [format {load_data\[%d\]} $bit]]
  if { $net == "NULL" } {
    utl::error ECO 2 "net load_data\[$bit\] not found"
  }
  set drivers 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      incr drivers
    }
  }
  if { $drivers != 1 } {
    utl::error ECO 3 "net load_data\[$bit\] has $drivers drivers"
  }
  return $net
}

# Patch cells
# None of them has five signal pins, so none takes placement padding.
set and3 [$db findMaster AND3x1_ASAP7_75t_L]
set nand2 [$db findMaster NAND2x1_ASAP7_75t_L]
set and2 [$db findMaster AND2x2_ASAP7_75t_L]
foreach master [list $and3 $nand2 $and2] {
  if { $master == "NULL" } {
    utl::error ECO 4 "a patch cell is missing from the libraries"
  }
}

proc add_cell { master name pins } {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if { $iterm == "NULL" } {
      utl::error ECO 5 "$name has no pin $pin"
    }
    $iterm connect $net
  }
  return $inst
}

# Nets are named stale_net_*, apart from the cells, since a netlist reader
# may not take a cell and a net of one name.
# Each 128-bit load word holds two pixels, with age in bits 63:58 and
# confidence in bits 33:30 of each half. Every load of a confidence bit moves
# to the gated bit, so the mover's net keeps its name and driver.
set patch_cells {}
foreach half {0 1} {
  set base [expr { 64 * $half }]
  set ages {}
  for { set bit 58 } { $bit < 64 } { incr bit } {
    lappend ages [load_net [expr { $base + $bit }]]
  }
  set low [odb::dbNet_create $block stale_net_age_low_$half]
  set high [odb::dbNet_create $block stale_net_age_high_$half]
  set keep [odb::dbNet_create $block stale_net_keep_$half]
  lappend patch_cells [add_cell $and3 stale_age_low_$half [list A [lindex $ages 0] B [lindex $ages 1] C [lindex $ages 2] Y $low]]
  lappend patch_cells [add_cell $and3 stale_age_high_$half [list A [lindex $ages 3] B [lindex $ages 4] C [lindex $ages 5] Y $high]]
  lappend patch_cells [add_cell $nand2 stale_keep_$half [list A $low B $high Y $keep]]
  for { set bit 30 } { $bit < 34 } { incr bit } {
    set index [expr { $base + $bit }]
    set confidence [load_net $index]
    set gated [odb::dbNet_create $block stale_net_confidence_$index]
    set loads {}
    foreach iterm [$confidence getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] == 0 || [llength [$confidence getBTerms]] > 0 } {
      utl::error ECO 6 "load_data\[$index\] has [llength $loads] cell loads and [llength [$confidence getBTerms]] ports"
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $gated
    }
    lappend patch_cells [add_cell $and2 stale_confidence_$index [list A $confidence B $keep Y $gated]]
  }
}
puts "patch: [llength $patch_cells] cells"

# Placement
# Each patch cell starts at the mean of the pins that it joins and is
# legalized into free sites. Cells that join only other patch cells are
# placed after their neighbours.
proc pin_mean { inst } {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if { $other_inst == $inst || ![$other_inst isPlaced] } {
        continue
      }
      lassign [$other getAvgXY] found pin_x pin_y
      if { $found } {
        incr x $pin_x
        incr y $pin_y
        incr count
      }
    }
  }
  if { $count == 0 } {
    return {}
  }
  return [list [expr { $x / $count }] [expr { $y / $count }]]
}

set waiting $patch_cells
for { set round 0 } { $round < 3 && [llength $waiting] > 0 } { incr round } {
  set next {}
  foreach inst $waiting {
    set target [pin_mean $inst]
    if { $target eq {} } {
      lappend next $inst
      continue
    }
    $inst setLocation {*}$target
    $inst setPlacementStatus PLACED
  }
  set waiting $next
}
if { [llength $waiting] > 0 } {
  utl::error ECO 7 "[llength $waiting] patch cells have no placed neighbour"
}
legalize
check_placement -verbose -report_file_name $reports/stale_history_check_placement.rpt
check_cells_kept $start_cells

global_route -end_incremental -congestion_report_file $reports/stale_history_congestion.rpt
set cleared [clear_changed_wires $start_nets]
puts "nets to route: [llength $cleared]"
report_patch_cells $reports/stale_history_cells.rpt

write_db $build/12_stale_patch.odb
