# Floorplan: outline, bank array, pins, rows and blockages

source flow/load.tcl
source $platform/rules.tcl
read_design $build/1_synth.v
read_constraints floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}
proc snap { value grid } {
  return [expr { round(double($value) / $grid) * $grid }]
}

# Area after scan insertion
# Every DFFHQN flop becomes the SDFH flop of the same drive in the scan
# stage, so the outline is sized with the scan flop's area. The cells are
# also summed by the unit that the floorplan gives them a place for.
set cell_area 0.0
set macro_area 0.0
set macros {}
array set unit_area {west 0.0 east 0.0 banks 0.0 north 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    lappend macros $inst
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  if { [regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt] } {
    set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr { [um [$scan getWidth]] * [um [$scan getHeight]] }]
  }
  set cell_area [expr { $cell_area + $area }]
  switch -regexp -- [$inst getName] {
    {^(gen_lane|u_xbar)} { set unit west }
    {^u_resolve} { set unit east }
    {^(gen_pipe|gen_pair|gen_bank)} { set unit banks }
    default { set unit north }
  }
  set unit_area($unit) [expr { $unit_area($unit) + $area }]
}
foreach unit {west east banks north} {
  if { $unit_area($unit) == 0.0 } {
    utl::error FLW 9 "no cells found for the $unit part of the floorplan"
  }
  puts [format "area: %-5s %8.1f um2" $unit $unit_area($unit)]
}

# Synthesized netlist
lassign [count_cells] cells slvt synth_area
set report [open $reports/synth_summary.rpt w]
puts $report "instances [llength [$block getInsts]]"
puts $report "standard_cells $cells"
puts $report [format "cell_area_um2 %.1f" $synth_area]
puts $report [format "cell_area_after_scan_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "slvt_cells %d (%.1f%%)" $slvt [expr { 100.0 * $slvt / $cells }]]
close $report
puts [read_report $reports/synth_summary.rpt]

# Outline
# The outline is fixed at RTL freeze. At commit e8b0087 a die of aspect 1.5
# whose core, inset by the margin on every side, held the scan-inserted
# cells and macros at 52% came to 234.900 x 156.600 um, and later netlists
# keep it. The margin is a multiple of the site (0.054), the row (0.27) and
# the M4 pitch (0.048), so rows and macro pins stay on their grids.
set die_width 234.900
set die_height 156.600
set margin 2.16
set site_width 0.054
set core_width [expr { $die_width - 2 * $margin }]
set core_height [expr { $die_height - 2 * $margin }]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr { $die_width - $margin }] [expr { $die_height - $margin }]]
source $platform/openRoad/make_tracks.tcl
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts [format "area: cells %.1f um2 after scan, macros %.1f um2, utilization %.2f%%" \
  $cell_area $macro_area [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }]]

# Bank array
# Four rows of four macros. Row k holds banks 2k, 2k+1, 2k+8 and 2k+9 from
# west to east as two back-to-back pairs: the west macro of a pair is R0 and
# the east one MY, so every pin edge faces its own pipe strip. The free width
# is shared by area between three columns: the west band holds the lanes,
# the crossbar and the pipes of four banks, the middle strip the pipes of
# eight banks, and the east band resolve and the pipes of four banks. The
# tile mover, tile control and the ring node take a north band of their own
# share of the height, and the rows split the rest evenly.
if { [llength $macros] != 16 } {
  utl::error FLW 10 "expected 16 bank macros, found [llength $macros]"
}
set macro_width [um [[[lindex $macros 0] getMaster] getWidth]]
set macro_height [um [[[lindex $macros 0] getMaster] getHeight]]
set free_width [expr { $core_width - 4 * $macro_width }]
set bank_quarter [expr { $unit_area(banks) / 4 }]
set column_area [expr { $unit_area(west) + $unit_area(east) + 4 * $bank_quarter }]
set west_width [expr { $free_width * ($unit_area(west) + $bank_quarter) / $column_area }]
set middle_width [expr { $free_width * 2 * $bank_quarter / $column_area }]
set north_height [expr { $core_height * $unit_area(north) / $cell_area }]
set row_slot [expr { ($core_height - $north_height) / 4 }]

# Macro rows sit on a 2.16 um grid, which keeps them on the row grid and
# their M4 pins on the M4 tracks. Each pair starts on the site grid and its
# two macros abut.
set macro_grid 2.16
set pair_west [snap [expr { $margin + $west_width }] $site_width]
set pair_east [snap [expr { $pair_west + 2 * $macro_width + $middle_width }] $site_width]
set row_south [snap [expr { $margin + ($row_slot - $macro_height) / 2 }] $macro_grid]
set row_pitch [snap $row_slot $macro_grid]
puts [format "columns: west %.1f, middle %.1f, east %.1f um; north band %.1f um, row pitch %.2f um" \
  $west_width $middle_width [expr { $free_width - $west_width - $middle_width }] $north_height $row_pitch]
foreach inst $macros {
  set name [$inst getName]
  if { ![regexp {gen_bank\\?\[(\d+)\\?\]} $name -> bank] } {
    utl::error FLW 11 "no bank number in macro name $name"
  }
  if { [info exists macro_of_bank($bank)] } {
    utl::error FLW 12 "bank $bank has two macros"
  }
  set macro_of_bank($bank) $inst
  set row [expr { ($bank % 8) / 2 }]
  set east_pair [expr { $bank >= 8 }]
  set east_of_pair [expr { $bank % 2 }]
  set x [expr { ($east_pair ? $pair_east : $pair_west) + $east_of_pair * $macro_width }]
  set y [expr { $row_south + $row * $row_pitch }]
  set orientation [expr { $east_of_pair ? "MY" : "R0" }]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "bank %2d: %s at (%.3f, %.3f) %s" $bank $name $x $y $orientation]
}

# Halos and channels
# Rows are cut 1.08 um around every macro. Where a macro faces another macro
# or the core edge across a gap narrower than 10 um, a soft blockage keeps
# global placement out of the gap, while repair buffers may still land there.
set halo 1.08
set narrow 10.0
cut_rows -halo_width_x $halo -halo_width_y $halo
set core [$block getCoreArea]
set limit [expr { round($narrow * $dbu) }]
foreach inst $macros {
  set box [$inst getBBox]
  set west [$core xMin]
  set east [$core xMax]
  set south [$core yMin]
  set north [$core yMax]
  foreach other $macros {
    set o [$other getBBox]
    set beside [expr { [$o yMin] < [$box yMax] && [$box yMin] < [$o yMax] }]
    set above [expr { [$o xMin] < [$box xMax] && [$box xMin] < [$o xMax] }]
    if { $beside && [$o xMax] <= [$box xMin] } { set west [expr { max($west, [$o xMax]) }] }
    if { $beside && [$o xMin] >= [$box xMax] } { set east [expr { min($east, [$o xMin]) }] }
    if { $above && [$o yMax] <= [$box yMin] } { set south [expr { max($south, [$o yMax]) }] }
    if { $above && [$o yMin] >= [$box yMax] } { set north [expr { min($north, [$o yMin]) }] }
  }
  set gaps [list \
    [expr { [$box xMin] - $west }] $west [$box yMin] [$box xMin] [$box yMax] \
    [expr { $east - [$box xMax] }] [$box xMax] [$box yMin] $east [$box yMax] \
    [expr { [$box yMin] - $south }] [$box xMin] $south [$box xMax] [$box yMin] \
    [expr { $north - [$box yMax] }] [$box xMin] [$box yMax] [$box xMax] $north]
  foreach {gap x1 y1 x2 y2} $gaps {
    if { $gap > 0 && $gap < $limit && ![info exists channel($x1,$y1,$x2,$y2)] } {
      set channel($x1,$y1,$x2,$y2) 1
      create_blockage -region [list [um $x1] [um $y1] [um $x2] [um $y2]] -soft
    }
  }
}
puts "soft blockages: [array size channel]"

# Reserved M7 tracks
# A routing blockage of the track's width covers every reserved track over
# the whole die, so no signal, clock or power shape can use it.
set m7 [[$db getTech] findLayer M7]
set half_width [expr { [$m7 getWidth] / 2 }]
set x [expr { round($m7_reserved_offset * $dbu) }]
set pitch [expr { round($m7_reserved_pitch * $dbu) }]
set die [$block getDieArea]
set reserved 0
while { $x + $half_width <= [$die xMax] } {
  odb::dbObstruction_create $block $m7 [expr { $x - $half_width }] [$die yMin] \
    [expr { $x + $half_width }] [$die yMax]
  incr reserved
  incr x $pitch
}
puts "reserved M7 tracks: $reserved"

# Pins
# West: rendered pixels. East: warped pixels. North, from west to east: the
# ring, history in, history out. South: clock and reset of the core at the
# centre, scan on either side.
proc ports { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [string match $pattern [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}
proc span { edge from to } {
  global die_width
  return [format "%s:%.2f-%.2f" $edge [expr { $from * $die_width }] [expr { $to * $die_width }]]
}
set_io_pin_constraint -pin_names [ports s_pix_*] -region left:*
set_io_pin_constraint -pin_names [ports m_warp_*] -region right:*
set_io_pin_constraint -pin_names [concat [ports ring_*] clk_ring rst_ring_n] -region [span top 0.03 0.17]
set_io_pin_constraint -pin_names [ports s_hist_*] -region [span top 0.22 0.56]
set_io_pin_constraint -pin_names [ports m_hist_*] -region [span top 0.61 0.95]
set_io_pin_constraint -pin_names [concat scan_en [ports scan_in*]] -region [span bottom 0.30 0.47]
set_io_pin_constraint -pin_names [ports scan_out*] -region [span bottom 0.53 0.70]
foreach group {s_pix_tdata* m_warp_tdata* s_hist_tdata* m_hist_tdata* scan_in* scan_out* ring_in_data* ring_out_data*} {
  set_io_pin_constraint -group -order -pin_names [ports $group]
}
# The two south pins get M5's minimum width (24 nm) and sit on an M5 track,
# so that their vertical edges lie on the 24 nm grid: the kit's rules forbid
# an M5 width that is an even multiple of the minimum (M5.W.3), so a 48 nm
# pin breaks them. The pins that place_pins sets have the same width.
# place_pin takes the pin's centre, so the centre lies half the pin's
# length above the die's edge, and the pin runs from the edge into the die.
proc m5_track { x } {
  set m5 [[ord::get_db_tech] findLayer M5]
  set grid [[ord::get_db_block] findTrackGrid $m5]
  set best {}
  foreach track [$grid getGridX] {
    if { $best eq {} || abs([um $track] - $x) < abs([um $best] - $x) } {
      set best $track
    }
  }
  return [um $best]
}
set pin_length 0.48
set pin_size [list [um [[[ord::get_db_tech] findLayer M5] getWidth]] $pin_length]
place_pin -pin_name clk_core -layer M5 -location [list [m5_track [expr { $die_width / 2 }]] [expr { $pin_length / 2 }]] \
  -pin_size $pin_size
place_pin -pin_name rst_core_n -layer M5 -location [list [m5_track [expr { $die_width / 2 + 1.0 }]] [expr { $pin_length / 2 }]] \
  -pin_size $pin_size
foreach name {clk_core rst_core_n} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  puts [format "pin %s: M5 %.3f-%.3f x %.3f-%.3f um" $name [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# Legal macros
# A macro outside the core, off the manufacturing grid, or overlapping
# another stops the flow here.
set grid [expr { round([[$db getTech] getManufacturingGrid]) }]
foreach inst $macros {
  set box [$inst getBBox]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    utl::error FLW 13 "macro [$inst getName] lies outside the core"
  }
  foreach {x y} [$inst getOrigin] {}
  if { $x % $grid != 0 || $y % $grid != 0 } {
    utl::error FLW 14 "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    if { $other != $inst } {
      set o [$other getBBox]
      if { [$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax] } {
        utl::error FLW 15 "macros [$inst getName] and [$other getName] overlap"
      }
    }
  }
}

write_db $build/2_floorplan.odb
