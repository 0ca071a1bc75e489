# Picture of the spare clusters and the revision field over the final block

read_db $::env(FLOW_BUILD)/final.odb
set block [ord::get_db_block]
set spares 0
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    incr spares
  }
}
if { $spares == 0 } {
  utl::error ECO 40 "no spare cell in the final database"
}
puts "spare cells: $spares"

# Signal and supply wiring is hidden, so the highlighted cells stand out
# against the placement.
set view [open $::env(FLOW_BUILD)/spares_view.tcl w]
puts $view "gui::set_display_controls \"Nets/*\" visible false
foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9} { gui::set_display_controls \"Layers/\$layer\" visible false }
select -type Inst -name spare_* -highlight 0
select -type Inst -name revision_* -highlight 1
save_image -resolution 0.5 $::env(SPARES_IMAGE)
gui::hide"
close $view
gui::show "source $::env(FLOW_BUILD)/spares_view.tcl" false
