# Detailed placement with timing repair at the slow and fast corners

source flow/load.tcl
source $platform/rules.tcl
read_design $build/6_1_scan_stitch.odb
read_constraints detail_place
set_parasitics
set_dont_use $dont_use_cells
pad_cells

# High-fanout nets are rebuilt by location first, so that repair sees the
# trees that will be routed.
source flow/fanout.tcl

estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement

# Setup repair only: the clock is still ideal, so hold waits for the tree.
repair_timing -setup -setup_margin 20 -repair_tns 100
detailed_placement
optimize_mirroring

# check_placement stops the stage on any violation and lists them in its report.
check_placement -verbose -report_file_name $reports/detail_place_check_placement.rpt
check_supplies
estimate_parasitics -placement

# Reports
# Timing at the slow corner carries the constraints' OCV derate and setup
# uncertainty.
set block [ord::get_db_block]
lassign [count_cells] cells slvt area
set report [open $reports/detail_place_summary.rpt w]
puts $report "instances [llength [$block getInsts]]"
puts $report "standard_cells $cells"
puts $report [format "cell_area_um2 %.1f" $area]
puts $report [format "slvt_cells %d (%.1f%%)" $slvt [expr { 100.0 * $slvt / $cells }]]
puts $report [format "worst_slack_slow_ns %.3f" [expr { [sta::worst_slack -corner slow -max] / 1000.0 }]]
puts $report [format "tns_slow_ns %.3f" [expr { [sta::total_negative_slack -corner slow -max] / 1000.0 }]]
close $report
puts [read_report $reports/detail_place_summary.rpt]
report_design_area
report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/detail_place_paths.rpt
report_checks -corner slow -path_delay max -group_path_count 50 -format end > $reports/detail_place_endpoints.rpt
report_checks -corner slow -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 5 -fields {fanout} -digits 1 > $reports/detail_place_register_paths.rpt

write_db $build/7_place.odb
