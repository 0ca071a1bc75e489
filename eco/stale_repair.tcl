# Release 1.1 ECO: repair of what the patch leaves, on the patch alone

source flow/load.tcl
source $platform/rules.tcl
source eco/stale_common.tcl
read_design $build/12_stale_patch.odb
set block [ord::get_db_block]
pad_cells

# Parasitics
# Every net is estimated from its placement, because the estimator cannot
# follow the repair's edits on nets read from a SPEF (EST-0104), and a
# global route estimate needs a full global route, which would replace the
# routes that the kept wiring follows. The finish stage extracts the routed
# result, and sign-off judges it.
proc load_parasitics { stage } {
  estimate_parasitics -placement
}
# The incremental round stays open around the repair.
set_routing_layers -signal M2-M7 -clock [join $clock_trunk_layers -]
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
set_parasitics
set ::clock_tree_built 1
read_constraints stale_repair
set_dont_use $dont_use_cells

# Slacks are in ps. Setup is read with scan_en low and hold with it free,
# as in the finish stage.
proc timing_figures { } {
  set figures [dict create]
  set_case_analysis 0 [get_ports scan_en]
  dict set figures setup_wns_slow_ps [sta::worst_slack -corner slow -max]
  unset_case_analysis [get_ports scan_en]
  dict set figures hold_wns_slow_ps [sta::worst_slack -corner slow -min]
  dict set figures hold_wns_fast_ps [sta::worst_slack -corner fast -min]
  dict set figures slew_violations [sta::max_slew_violation_count]
  dict set figures capacitance_violations [sta::max_capacitance_violation_count]
  return $figures
}

# Output pins of the patch cells and the worst slack through them
proc patch_outputs { } {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![patch_object $inst] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

proc patch_slack { property } {
  set worst 1e30
  foreach pin [patch_outputs] {
    set worst [expr { min($worst, [get_property $pin $property]) }]
  }
  return $worst
}

set start_cells [cell_keys]
set start_nets [net_signatures]
set patched [timing_figures]
set_case_analysis 0 [get_ports scan_en]
dict set patched patch_setup_ps [patch_slack slack_max]
unset_case_analysis [get_ports scan_en]
dict set patched patch_hold_ps [patch_slack slack_min]

# Repair
# Every cell and net of the start database is dont_touch meanwhile, so
# sizing, buffers and hold cells land on the patch alone, and the margins
# are those of the global route stage.
set held {}
foreach object [concat [$block getInsts] [$block getNets]] {
  if { ![patch_object $object] && ![$object isDoNotTouch] } {
    $object setDoNotTouch 1
    lappend held $object
  }
}
repair_design -slew_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5 -sequence "sizeup,buffer" -skip_last_gasp
unset_case_analysis [get_ports scan_en]

# Hold
# The resizer's hold repair works on every endpoint of the block, while its
# cells may go only on the patch. So hold is judged on the paths through
# the patch alone: a patch output that drives start cells gets a hold cell
# ahead of its loads while the worst hold slack through it is under the
# margin. Outputs that feed only other patch cells are left alone, so one
# short path never takes a cell at every stage.
proc last_patch_outputs { } {
  set pins {}
  foreach pin [patch_outputs] {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
      if { ![string match stale_* [get_full_name [get_cells -of_objects $load]]] } {
        lappend pins $pin
        break
      }
    }
  }
  return $pins
}
set hold_margin 20
set hold_cells 0
for { set round 0 } { $round < 4 } { incr round } {
  set short {}
  foreach pin [last_patch_outputs] {
    set slack [get_property $pin slack_min]
    if { $slack < $hold_margin } {
      lappend short [list $pin $slack]
    }
  }
  if { [llength $short] == 0 } {
    break
  }
  foreach item $short {
    lassign $item pin slack
    set name stale_hold_$hold_cells
    puts [format "hold: %s at %.1f ps gets %s" [get_full_name $pin] $slack $name]
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -net [get_nets -of_objects $pin] \
      -buffer_name $name -net_name stale_net_hold_$hold_cells
    incr hold_cells
  }
}

legalize
global_route -end_incremental -congestion_report_file $reports/stale_repair_congestion.rpt
foreach object $held {
  $object setDoNotTouch 0
}
check_placement -verbose -report_file_name $reports/stale_repair_check_placement.rpt
check_cells_kept $start_cells
clear_changed_wires $start_nets

# Nets for the detailed router
set unrouted {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && [$net getWire] == "NULL" && [llength [$net getITerms]] > 1 } {
    lappend unrouted [$net getName]
  }
}
set stream [open $build/stale_history_nets.txt w]
puts $stream [join [lsort $unrouted] \n]
close $stream

# Figures and paths through the patch
set repaired [timing_figures]
set_case_analysis 0 [get_ports scan_en]
dict set repaired patch_setup_ps [patch_slack slack_max]
report_checks -through [patch_outputs] -corner slow -path_delay max -group_path_count 4 \
  -fields {slew cap fanout} -digits 1 > $reports/stale_repair_setup_paths.rpt
unset_case_analysis [get_ports scan_en]
dict set repaired patch_hold_ps [patch_slack slack_min]
report_checks -through [patch_outputs] -corner fast -path_delay min -group_path_count 4 \
  -fields {slew cap fanout} -digits 1 > $reports/stale_repair_hold_paths.rpt

set added 0
set repair_cells 0
foreach inst [$block getInsts] {
  if { [patch_object $inst] } {
    incr added
    if { ![string match {stale_age_*} [$inst getName]] && ![string match {stale_keep_*} [$inst getName]] \
           && ![string match {stale_confidence_*} [$inst getName]] } {
      incr repair_cells
    }
  }
}
# The plan allows 16 repair cells.
if { $repair_cells > 16 } {
  utl::error ECO 11 "$repair_cells repair cells, more than the plan's 16"
}
set report [open $reports/stale_repair_summary.rpt w]
puts $report [format "%-24s %12s %12s" figure patched repaired]
foreach key [dict keys $patched] {
  set format [expr { [string match *_ps $key] ? "%-24s %12.1f %12.1f" : "%-24s %12d %12d" }]
  puts $report [format $format $key [dict get $patched $key] [dict get $repaired $key]]
}
puts $report "cells_added $added"
puts $report "repair_cells $repair_cells"
puts $report "hold_cells $hold_cells"
puts $report "nets_to_route [llength $unrouted]"
close $report
puts [read_report $reports/stale_repair_summary.rpt]
report_patch_cells $reports/stale_repair_cells.rpt

write_db $build/12_stale_history.odb
