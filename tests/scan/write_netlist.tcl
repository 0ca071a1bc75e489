# Netlist of the scan-stitched or final database for the scan shift simulation

read_db $::env(SCAN_DB)

# Fillers and taps have no logic model
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [string match {FILLER*} [$master getName]] || [string match {TAPCELL*} [$master getName]] } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
