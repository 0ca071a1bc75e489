# Netlists of the routed block for chip integration

read_db $::env(HANDOFF_DB)
set out $::env(HANDOFF_DIR)
file mkdir $out

# Physical-only masters
# Fillers and taps have no signal pin, and neither has a decap cell.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] in {SIGNAL CLOCK} } {
        incr signals
      }
    }
    if { $signals == 0 } {
      lappend physical [$master getName]
    }
  }
}

set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] in $physical } {
    incr removed
  }
}
puts "physical-only instances: $removed of [llength [[ord::get_db_block] getInsts]]"

write_verilog -remove_cells $physical $out/timewarp.v
write_verilog -include_pwr_gnd $out/timewarp_physical.v
