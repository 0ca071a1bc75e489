# Bad input for extracted_timing.tcl: one loaded signal net loses its wire

read_db $::env(TIMING_DB)
set block [ord::get_db_block]

set routed {}
foreach net [$block getNets] {
  if { [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [llength [$net getITerms]] > 1 } {
    lappend routed [$net getName]
  }
}
if { [llength $routed] == 0 } {
  utl::error ECO 67 "no routed signal net in $::env(TIMING_DB)"
}

set name [lindex [lsort $routed] 0]
set net [$block findNet $name]
odb::dbWire_destroy [$net getWire]
puts "wire removed: $name ([llength [$net getITerms]] pins)"
write_db $::env(TIMING_BAD_DB)
