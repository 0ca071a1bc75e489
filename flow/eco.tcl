# Repair of what is left on the routed block, on extracted parasitics, by
# swaps that keep the layout, so that every wire stays as routed

source flow/load.tcl
source $platform/rules.tcl
read_design $build/10_1_slew_repair.odb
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
puts $stream "read_db $build/10_1_slew_repair.odb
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
# A cell swapped for one of the same layout (the same cell at another
# threshold voltage: same size, pin shapes and wiring obstructions) keeps
# the signature, so its nets keep their wires.
proc layout_key { master } {
  global layout_keys
  set name [$master getName]
  if { ![info exists layout_keys($name)] } {
    set key [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
      set boxes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      lappend key [list [$mterm getName] [lsort $boxes]]
    }
    # Implant layers (LVTN, SLVTN) tell the threshold voltages apart and
    # are not wiring, so only routing and cut layers count.
    set boxes {}
    foreach box [$master getObstructions] {
      if { [$box getTechLayer] != "NULL" && [[$box getTechLayer] getType] in {ROUTING CUT} } {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend key [lsort $boxes]
    set layout_keys($name) [lsort $key]
  }
  return $layout_keys($name)
}

proc net_signature { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [layout_key [$inst getMaster]] \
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
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repairs
# An incremental global routing round is opened before anything changes,
# since with none open the swaps crash in the global router's callback
# (signal 11 in GlobalRouter::addDirtyNet, trial of flow run 7). It is never
# closed: closing it routed the nets of the swapped cells again and left
# the design with unrouted nets (FLW-93 on the same trial), and nothing here
# needs new routes.
global_route -start_incremental

# Setup
# Threshold voltage swaps only, which keep every wire (see "Buffers and
# hold" below).
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5 -sequence "vt_swap" -skip_last_gasp
unset_case_analysis [get_ports scan_en]

# Slew
# The driver of each pin over its slew limit becomes the same cell at SLVT,
# which keeps the layout and drives harder.
proc stronger_cell { inst } {
  global dont_use_cells
  set master [[$inst getMaster] getName]
  if { ![regexp {_L$} $master] } {
    return ""
  }
  set twin [regsub {_L$} $master {_SL}]
  foreach pattern $dont_use_cells {
    if { [string match $pattern $twin] } {
      return ""
    }
  }
  if { [llength [get_lib_cells -quiet */$twin]] == 0 } {
    return ""
  }
  return $twin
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

# Swaps of another layout
# The resizer's threshold voltage swap may pick a cell of another layout
# (on the trial of flow run 7 a hold buffer, whose own SLVT twin is
# dont_use). Such a swap is undone, so that no wire goes stale.
set undone {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] } {
    continue
  }
  set old [[ord::get_db] findMaster [dict get $masters $name]]
  if { [$old getName] ne [[$inst getMaster] getName] && [layout_key $old] ne [layout_key [$inst getMaster]] } {
    puts "undone: $name [[$inst getMaster] getName] back to [$old getName]"
    replace_cell $name [$old getName]
    lappend undone $name
  }
}

# Buffers and hold
# Every repair above keeps the layout: the same cell at another threshold
# voltage has the same size, pins and wiring obstructions. Buffers, hold
# buffers and larger cells would need new wires, and the detailed router's
# incremental run on the routed block broke down in its first iteration on
# flow run 3 and again on the trial of flow run 7 (over two million
# violations, runs/eco_stage.rst). So the stage gives none, and what is
# left over is counted here and in the summary. Nets over the slew limit
# get their buffers ahead of this stage, in the slew repair stage
# (flow/slew_repair.tcl), which routes its changes in a session of its own.
set remaining [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]
puts "pins over their slew or capacitance limit after sizing: $remaining"
set hold_misses 0
foreach corner {slow fast} {
  if { [sta::worst_slack -corner $corner -min] < 0 } {
    incr hold_misses
  }
}
puts "corners with a hold miss: $hold_misses"

# Changed nets
# A swap of the same layout changes no net. Should any net have changed,
# the stage stops rather than route it.
set changed {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$net getName]
  if { [dict exists $signature $name] && [dict get $signature $name] eq [net_signature $net] } {
    continue
  }
  lappend changed $name
}
if { [llength $changed] > 0 } {
  utl::error FLW 97 "[llength $changed] nets changed in the ECO, which routes no net: [lrange $changed 0 4]"
}

set added 0
set swaps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] } {
    incr added
  } elseif { [dict get $masters $name] ne [[$inst getMaster] getName] } {
    lappend swaps [list $name [[$inst getMaster] getName]]
  }
}
set resized [llength $swaps]
set removed [expr { [dict size $masters] + $added - [llength [$block getInsts]] }]
if { $added > 0 || $removed > 0 } {
  utl::error FLW 98 "the ECO added $added and removed $removed cells, which it may not"
}
puts "ECO: $resized cells swapped, no net changed"

# The swaps go onto the routed database in a session of its own. In this
# one the resizer's swaps left the nets of each swapped cell without their
# wires (ODB-0232 on the trial of flow run 7), while the database's own
# master swap keeps them.
set swap_list $build/eco_swaps.txt
set stream [open $swap_list w]
foreach swap $swaps {
  puts $stream $swap
}
close $stream
exec openroad -exit -no_init -no_splash flow/eco_apply.tcl >@ stdout 2>@ stderr
set antenna_violations "not checked (the kit gives no layer an antenna rule, and no wire changed)"

foreach object $held {
  $object setDoNotTouch 0
}

# Figures after the ECO
# No wire changed, so the extracted parasitics still hold.
set after [timing_figures after]

# Summary
set report [open $reports/eco_summary.rpt w]
if { $resized == 0 } {
  puts $report "nothing to repair: no cell was swapped"
}
puts $report [format "%-28s %12s %12s" figure before after]
foreach key [dict keys $before] {
  set format [expr { [string match *_ps $key] ? "%-28s %12.1f %12.1f" : "%-28s %12d %12d" }]
  puts $report [format $format $key [dict get $before $key] [dict get $after $key]]
}
puts $report "cells_added $added"
puts $report "cells_swapped_same_layout $resized"
puts $report "cells_removed $removed"
puts $report "nets_changed [llength $changed]"
puts $report "cells_swapped_for_slew [llength $slew_sized] $slew_sized"
puts $report "swaps_of_another_layout_undone [llength $undone] $undone"
puts $report "pins_left_over_slew_or_capacitance_limit $remaining"
puts $report "corners_with_hold_miss_left $hold_misses"
puts $report "clock_nets_held [llength $clock_nets] ($special_clock_nets special)"
puts $report "antenna_violations $antenna_violations"
puts $report "database_written_by flow/eco_apply.tcl"
close $report
puts [read_report $reports/eco_summary.rpt]
