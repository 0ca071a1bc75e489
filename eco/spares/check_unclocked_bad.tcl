# Bad input for check_unclocked.tcl: one start register loses its clock

read_db $::env(UNCLOCKED_DB)
set block [ord::get_db_block]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if { [string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] } {
    [$inst findITerm CLK] disconnect
    puts "clock pin cut: [$inst getName]/CLK"
    break
  }
}
write_db $::env(UNCLOCKED_BAD_DB)
