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
# 320 ps slew limit, so the repair keeps a margin.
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

# Scan chain heads
# Each scan input reaches the first flop of its chain through a hold cell.
# The inputs' minimum budget is 0 at the reference register, and this
# stage's estimated wires put a port's data about 25 ps later than
# extraction does, so the repair below cannot see how little hold margin
# those paths have. Sign-off read -0.8 ps on scan_in[7] in flow run 5.
set chain_heads 0
foreach bterm [$block getBTerms] {
  if { ![string match {scan_in*} [$bterm getName]] } {
    continue
  }
  set net [$bterm getNet]
  set head [lindex [$net getITerms] 0]
  if { [string match BUF* [[[$head getInst] getMaster] getName]] } {
    set net [[[$head getInst] findITerm Y] getNet]
    set head [lindex [$net getITerms] 0]
  }
  if { [llength [$net getITerms]] != 2 && [llength [$net getBTerms]] == 0 } {
    utl::error FLW 40 "[$bterm getName] does not reach one chain head"
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      set head $iterm
    }
  }
  lassign [$head getAvgXY] found x y
  insert_buffer -buffer_cell HB2xp67_ASAP7_75t_L -net [get_nets [$net getName]] \
    -location [list [expr { double($x) / [$block getDbUnitsPerMicron] }] [expr { double($y) / [$block getDbUnitsPerMicron] }]] \
    -buffer_name scan_head_hold_$chain_heads
  incr chain_heads
}
puts "scan chain heads given a hold cell: $chain_heads"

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

# Trunk net list
# The trunk stage routes these nets on M6 and M7 after this stage, and the
# finish stage reports their wire by layer.
lassign [clock_nets] trunks leaves
set stream [open $build/clock_trunk_nets.txt w]
foreach net $trunks {
  puts $stream [$net getName]
}
close $stream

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
puts $report "clock_trunk_nets [llength $trunks]"
puts $report "clock_leaf_nets [llength $leaves]"
close $report
puts [read_report $reports/global_route_summary.rpt]
report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/global_route_setup_paths.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/global_route_hold_paths.rpt

write_db $build/9_global_route.odb
