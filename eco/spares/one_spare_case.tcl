# Smallest case for the frozen clock_tree item: release 1.1's routed
# database with one spare SDFH added, every input on one TIELO cell

read_db $::env(CASE_START)
set block [ord::get_db_block]
set db [ord::get_db]
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] spare_case_tielo]
set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_L] spare_case_SDFHx1]
set net [odb::dbNet_create $block spare_net_case_tie]
[$tie findITerm L] connect $net
foreach pin {CLK D SE SI} {
  [$flop findITerm $pin] connect $net
}

# Both go into free sites of the first row at its left end, clear of any
# cell: the row is scanned for the first gap wide enough for both.
set row [lindex [$block getRows] 0]
set site [[$row getSite] getWidth]
set need [expr { [[$tie getMaster] getWidth] + [[$flop getMaster] getWidth] + 4 * $site }]
set y [[$row getBBox] yMin]
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [$inst isPlaced] && [$box yMin] == $y } {
    lappend taken [list [$box xMin] [$box xMax]]
  }
}
set x [expr { [[$row getBBox] xMin] + $site }]
foreach span [lsort -integer -index 0 $taken] {
  lassign $span left right
  if { $left - $x >= $need } {
    break
  }
  set x [expr { max($x, $right + $site) }]
}
$tie setOrient [$row getOrient]
$tie setLocation $x $y
$tie setPlacementStatus PLACED
$flop setOrient [$row getOrient]
$flop setLocation [expr { $x + [[$tie getMaster] getWidth] + 2 * $site }] $y
$flop setPlacementStatus PLACED
puts "spare case: [$tie getName] at $x $y, [$flop getName] beside it"
write_db $::env(CASE_DB)
