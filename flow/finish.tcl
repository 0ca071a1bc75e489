# Fill, final database, DEF and netlist, then timing on extracted parasitics

source flow/load.tcl
source $platform/rules.tcl
read_design $build/11_eco.odb
set_parasitics

set block [ord::get_db_block]
lassign [count_cells] cells slvt area

# Fill
# Plain fillers only, since decap cells placed after routing can break
# spacing to the wires above them. A gap takes fillers of its neighbours'
# threshold voltage, so every flavour in the design is offered.
set fillers {}
foreach vt {L SL R} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose -report_file_name $reports/finish_check_placement.rpt
check_supplies

# Final views
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $build/final.odb
write_def $build/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [string match {FILLER*} [$master getName]] || [string match {TAPCELL*} [$master getName]] } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/final.v

# Constraints and extraction
# The constraints are read only now, since reading them on a routed block
# extracts it first, as sign-off does. ASAP7 has one set of extraction
# rules, so both corners read the same SPEF.
set ::clock_tree_built 1
read_constraints finish
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/final.spef
}

# Insertion delay at the slow corner
# Arrivals at the clock pin of every register and macro.
set report [open $reports/finish_insertion.rpt w]
foreach clock {clk_core clk_ring} {
  set late {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    lappend late [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
  set late [lsort -real -index 0 $late]
  set sum 0.0
  foreach item $late {
    set sum [expr { $sum + [lindex $item 0] }]
  }
  puts $report [format "%s sinks %d" $clock [llength $late]]
  puts $report [format "%s insertion_max_ps %.1f %s" $clock {*}[lindex $late end]]
  puts $report [format "%s insertion_min_ps %.1f %s" $clock {*}[lindex $late 0]]
  puts $report [format "%s insertion_mean_ps %.1f" $clock [expr { $sum / [llength $late] }]]
}
close $report
report_clock_skew -digits 1 > $reports/finish_skew.rpt
report_clock_latency -digits 1 > $reports/finish_latency.rpt

# Clock trunk wires by layer
# The global route stage lists the trunk nets. Their wire off M6 and M7
# should be only the short stubs of the via stacks at the buffer pins.
set stream [open $build/clock_trunk_nets.txt]
set trunks [split [string trim [read $stream]] \n]
close $stream
set report $reports/finish_trunk_wire.rpt
utl::teeFileBegin $report
report_wire_length -net $trunks -detailed_route -verbose
utl::teeFileEnd
array set trunk_wire {}
set counted 0
foreach {line layer length} [regexp -all -inline -line {^\s*Layer (\S+)\s*:\s*([0-9.]+)um} [read_report $report]] {
  if { ![info exists trunk_wire($layer)] } {
    set trunk_wire($layer) 0.0
  }
  set trunk_wire($layer) [expr { $trunk_wire($layer) + $length }]
  incr counted
}
if { $counted == 0 } {
  utl::error FLW 70 "no trunk wire lengths read from $report"
}

# Reports
# Cells are counted ahead of the fill.
set report [open $reports/finish_summary.rpt w]
lassign [count_cells] with_fill
puts $report "instances [expr { [llength [$block getInsts]] - ($with_fill - $cells) }]"
puts $report "filler_cells [expr { $with_fill - $cells }]"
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
foreach layer [lsort -dictionary [array names trunk_wire]] {
  puts $report [format "clock_trunk_wire_%s_um %.1f" $layer $trunk_wire($layer)]
}
close $report
puts [read_report $reports/finish_summary.rpt]
puts [read_report $reports/finish_insertion.rpt]
report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/finish_setup_paths.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/finish_hold_paths.rpt
report_checks -corner slow -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/finish_hold_slow_paths.rpt
