# Picture of the area that the release 1.1 ECO changed, on the final layout:
# the patch cells and their nets highlighted over the cells around them

read_db $::env(FLOW_BUILD)/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The picture spans the patch cells with 6 um around them.
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
set cells 0
foreach inst [$block getInsts] {
  if { ![string match stale_* [$inst getName]] } {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr { min($x0, [$box xMin]) }]
  set y0 [expr { min($y0, [$box yMin]) }]
  set x1 [expr { max($x1, [$box xMax]) }]
  set y1 [expr { max($y1, [$box yMax]) }]
  incr cells
}
if { $cells == 0 } {
  utl::error ECO 30 "no patch cell in the final database"
}
set margin [expr { 6 * $dbu }]
set area [list [expr { double($x0 - $margin) / $dbu }] [expr { double($y0 - $margin) / $dbu }] \
  [expr { double($x1 + $margin) / $dbu }] [expr { double($y1 + $margin) / $dbu }]]
puts "patch cells: $cells, area $area um"

set view [open $::env(FLOW_BUILD)/stale_view.tcl w]
puts $view "gui::set_display_controls \"Nets/Power\" visible false
gui::set_display_controls \"Nets/Ground\" visible false
gui::set_display_controls \"Nets/Signal\" visible false
gui::set_display_controls \"Nets/Clock\" visible false
foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9} { gui::set_display_controls \"Layers/\$layer\" visible false }
select -type Inst -name stale_* -highlight 0
select -type Net -name stale_* -highlight 1
save_image -area {$area} -resolution 0.05 $::env(ECO_IMAGE)
gui::hide"
close $view
gui::show "source $::env(FLOW_BUILD)/stale_view.tcl" false
