# Global placement, timing driven

source flow/load.tcl
source $platform/rules.tcl
read_design $build/5_scan.odb
read_constraints global_place
set_parasitics
set_dont_use $dont_use_cells
puts "padding: [pad_cells] masters"

# Port buffers
# buffer_ports skips inputs under case analysis, so scan_en gets its buffer
# by hand when the constraints hold it: it switches in shift mode.
remove_buffers
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
set loads [$scan_enable getITerms]
set buffered 0
if { [llength $loads] == 1 } {
  set buffered [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]
}
if { !$buffered } {
  insert_buffer -net [get_nets [$scan_enable getName]] -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name scan_en_port_buffer
}
global_connect

# Constraint checks
# Any warning of check_setup (an unconstrained endpoint, a register without
# a clock, a combinational loop) stops the flow.
set report $reports/global_place_check_setup.rpt
check_setup -verbose > $report
set warnings [regexp -all -inline -line {^Warning:.*$} [read_report $report]]
if { [llength $warnings] > 0 } {
  utl::error FLW 40 "check_setup: [join $warnings {; }], see $report"
}

global_placement -timing_driven -routability_driven -density 0.60 -pad_left 0 -pad_right 0
estimate_parasitics -placement
check_supplies 0

report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $build/6_global_place.odb
