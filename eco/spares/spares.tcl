# Release 1.2 ECO: spare cell clusters and the metal-set revision field,
# added to the routed block of release 1.1

source flow/load.tcl
source $platform/rules.tcl
source eco/stale_common.tcl
package require json
read_design $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
pad_cells

# Every cell and net that this ECO adds is named spare_* or revision_*, and
# the start database has none, so the procedures shared with release 1.1
# take all others as the start database's own.
proc patch_object { object } {
  set name [$object getName]
  return [expr { [string match {spare_*} $name] || [string match {revision_*} $name] }]
}

foreach object [concat [$block getInsts] [$block getNets]] {
  if { [patch_object $object] } {
    utl::error ECO 1 "the start database already holds [$object getName]"
  }
}
set start_cells [cell_keys]
set start_nets [net_signatures]
puts "start database: [dict size $start_cells] instances, [dict size $start_nets] signal nets"

set stream [open eco/spares/plan.json]
set plan [json::json2dict [read $stream]]
close $stream

proc find_master { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" } {
    utl::error ECO 2 "master $name is not in the libraries"
  }
  return $master
}

proc add_cell { master name pins } {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if { $iterm == "NULL" } {
      utl::error ECO 3 "$name has no pin $pin"
    }
    $iterm connect $net
  }
  return $inst
}

proc input_pins { master } {
  set pins {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT" } {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# Incremental global routing
# The round is open around the edits, so that it routes exactly the nets
# that they add or change. New routes stay on M2 to M4, so that no tie or
# revision net takes a reserved M7 track.
set_routing_layers -signal M2-M4 -clock [join $clock_trunk_layers -]
set_global_routing_layer_adjustment M2-M4 0.25
global_route -start_incremental

# Revision field
# The response register loads the ID word when a read of address 0x00 is
# answered with no status read pending, which is read_pending high,
# status_waiting low, response_left zero and read_address zero. Each flop
# has QN only, so those terms are the QN pins, read_pending's inverted. Bit
# b of the minor revision is ORed into the D input of response_shift[8+b],
# whose register value is 0 in that case, from a tie cell chosen out of a
# TIEHI and TIELO pair placed beside it. A metal-only change moves the OR
# gate's pin to the other cell of the pair.
proc ring_flop { name } {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} "u_ring/$name"]]
  if { $inst == "NULL" } {
    utl::error ECO 4 "flop u_ring/$name not found"
  }
  return $inst
}

proc flop_net { name pin } {
  set net [[[ring_flop $name] findITerm $pin] getNet]
  if { $net == "NULL" } {
    utl::error ECO 5 "u_ring/$name/$pin has no net"
  }
  return $net
}

set revision_bits [dict get $plan revision bits]
set revision_value [dict get $plan revision value]
set and4 [find_master AND4x1_ASAP7_75t_L]
set inverter [find_master INVx1_ASAP7_75t_L]
set or_gate [find_master AO21x1_ASAP7_75t_L]
set tie_high [find_master TIEHIx1_ASAP7_75t_L]
set tie_low [find_master TIELOx1_ASAP7_75t_L]

set address_low [odb::dbNet_create $block revision_net_address_low]
set address_high [odb::dbNet_create $block revision_net_address_high]
set idle [odb::dbNet_create $block revision_net_idle]
set pending [odb::dbNet_create $block revision_net_pending]
set select [odb::dbNet_create $block revision_net_select]
set revision_cells {}
lappend revision_cells [add_cell $and4 revision_address_low [list \
  A [flop_net {read_address[0]$_DFFE_PP_} QN] B [flop_net {read_address[1]$_DFFE_PP_} QN] \
  C [flop_net {read_address[2]$_DFFE_PP_} QN] D [flop_net {read_address[3]$_DFFE_PP_} QN] Y $address_low]]
lappend revision_cells [add_cell $and4 revision_address_high [list \
  A [flop_net {read_address[4]$_DFFE_PP_} QN] B [flop_net {read_address[5]$_DFFE_PP_} QN] \
  C [flop_net {read_address[6]$_DFFE_PP_} QN] D [flop_net {read_address[7]$_DFFE_PP_} QN] Y $address_high]]
lappend revision_cells [add_cell $and4 revision_idle [list \
  A [flop_net {status_waiting$_SDFFE_PP0P_} QN] B [flop_net {response_left[0]$_SDFFE_PP0P_} QN] \
  C [flop_net {response_left[1]$_SDFFE_PP0P_} QN] D [flop_net {response_left[2]$_SDFFE_PP0P_} QN] Y $idle]]
lappend revision_cells [add_cell $inverter revision_pending [list A [flop_net {read_pending$_SDFFE_PP0P_} QN] Y $pending]]
lappend revision_cells [add_cell $and4 revision_select [list A $address_low B $address_high C $idle D $pending Y $select]]

for { set bit 0 } { $bit < $revision_bits } { incr bit } {
  set flop [ring_flop "response_shift\[[expr { 8 + $bit }]\]\$_DFFE_PP_"]
  set d_pin [$flop findITerm D]
  set register_net [$d_pin getNet]
  if { $register_net == "NULL" } {
    utl::error ECO 6 "[$flop getName]/D has no net"
  }
  set value_net [odb::dbNet_create $block revision_net_value_$bit]
  set load_net [odb::dbNet_create $block revision_net_load_$bit]
  if { ($revision_value >> $bit) & 1 } {
    lappend revision_cells [add_cell $tie_high revision_high_$bit [list H $value_net]]
    lappend revision_cells [add_cell $tie_low revision_low_$bit {}]
  } else {
    lappend revision_cells [add_cell $tie_high revision_high_$bit {}]
    lappend revision_cells [add_cell $tie_low revision_low_$bit [list L $value_net]]
  }
  $d_pin disconnect
  $d_pin connect $load_net
  lappend revision_cells [add_cell $or_gate revision_or_$bit [list A1 $select A2 $value_net B $register_net Y $load_net]]
}
puts "revision field: [llength $revision_cells] cells, value [format 0x%02x $revision_value]"

# Spare clusters
# eco/spares/place_spares.py has chosen every new cell's site, away from
# the start cells and from M2 wiring, and each spare's tie net. Each tie
# net belongs to one TIELO cell of the cluster.
set stream [open $::env(SPARES_PLACES)]
set places [split [string trim [read $stream]] \n]
close $stream
set spare_cells {}
set centres {}
set displaced {}
set placed 0
foreach line $places {
  if { [string match {# centre *} $line] } {
    lappend centres [lrange $line 2 end]
    continue
  }
  if { [string match {# displaced *} $line] } {
    # Net names keep their escapes, so the line is not read as a list.
    lappend displaced [string range $line [string length {# displaced }] end]
    continue
  }
  lassign $line name master_name x y orient tie
  set inst [$block findInst $name]
  if { [string match {spare_*} $name] } {
    if { $inst != "NULL" } {
      utl::error ECO 8 "$name is placed twice"
    }
    set master [find_master $master_name]
    set pins {}
    if { [regexp {^spare_(c\d+)_tielo_(\d+)$} $name -> cluster index] } {
      set net_name spare_net_${cluster}_tie_$index
      set net [$block findNet $net_name]
      if { $net == "NULL" } {
        set net [odb::dbNet_create $block $net_name]
      }
      set pins [list L $net]
    } elseif { $tie ne "-" } {
      set net [$block findNet $tie]
      if { $net == "NULL" } {
        set net [odb::dbNet_create $block $tie]
      }
      foreach pin [input_pins $master] {
        lappend pins $pin $net
      }
    }
    set inst [add_cell $master $name $pins]
    lappend spare_cells $inst
  } elseif { $inst == "NULL" || [[$inst getMaster] getName] ne $master_name } {
    utl::error ECO 9 "the placement names $name of $master_name, which the revision field does not have"
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr placed
}
if { $placed != [llength $revision_cells] + [llength $spare_cells] } {
  utl::error ECO 10 "$placed cells placed, for [llength $revision_cells] revision cells and [llength $spare_cells] spares"
}

# Every tie net must have its TIELO cell.
foreach net [$block getNets] {
  if { [string match {spare_net_*} [$net getName]] } {
    set drivers 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        incr drivers
      }
    }
    if { $drivers != 1 } {
      utl::error ECO 11 "tie net [$net getName] has $drivers drivers"
    }
  }
}
set cluster [llength $centres]
puts "spares: $cluster clusters, [llength $spare_cells] cells"

check_placement -verbose -report_file_name $reports/spares_check_placement.rpt
check_cells_kept $start_cells

# Displaced nets
# A spare SDFH may sit under M2 wiring of up to two start nets. Each such
# net's driver is disconnected and connected again inside the incremental
# round, so that the global router routes it anew around the cell, and its
# wires are removed for the detailed router.
foreach name $displaced {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    utl::error ECO 12 "displaced net $name not found"
  }
  set driver {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver eq {} } {
    utl::error ECO 13 "displaced net $name has no driving cell"
  }
  $driver disconnect
  $driver connect $net
}

global_route -end_incremental -congestion_report_file $reports/spares_congestion.rpt
set cleared [clear_changed_wires $start_nets]
foreach name $displaced {
  set net [$block findNet $name]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  if { [llength [$net getGuides]] == 0 } {
    utl::error ECO 14 "displaced net $name has no global route"
  }
  if { [lsearch -exact $cleared $name] < 0 } {
    lappend cleared $name
  }
}
puts "nets to route: [llength $cleared]"
set stream [open $build/spares_nets.txt w]
puts $stream [join [lsort $cleared] \n]
close $stream

# Cluster centres and cells
set stream [open $reports/spares_centres.rpt w]
foreach item $centres {
  lassign $item name x y
  puts $stream [format "%s %.3f %.3f" $name [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]]
}
close $stream
report_patch_cells $reports/spares_cells.rpt

set stream [open $reports/spares_summary.rpt w]
puts $stream "clusters $cluster"
puts $stream "spare_cells [llength $spare_cells]"
puts $stream "revision_cells [llength $revision_cells]"
puts $stream "cells_added [expr { [llength $spare_cells] + [llength $revision_cells] }]"
puts $stream "displaced_nets [llength $displaced]"
puts $stream "nets_to_route [llength $cleared]"
close $stream
puts [read_report $reports/spares_summary.rpt]

write_db $build/12_spares_patch.odb
