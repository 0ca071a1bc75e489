# Scan flops: every DFFHQN becomes the SDFH of the same drive

source flow/load.tcl
read_design $build/4_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable == "NULL" } {
  utl::error FLW 30 "scan_en drives no net"
}

# Until the chains are stitched, each SI is tied low. One tie cell serves 16
# flops in name order, which keeps a tie net within one register bank and
# away from the placer's high-fanout nets.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set flops_per_tie 16

set flops {}
foreach inst [$block getInsts] {
  if { [string match DFFHQNx* [[$inst getMaster] getName]] } {
    lappend flops [list [$inst getName] $inst]
  }
}
set flops [lsort -dictionary -index 0 $flops]

set swapped 0
foreach entry $flops {
  set inst [lindex $entry 1]
  set name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt] } {
    utl::error FLW 31 "no scan flop for [$inst getName] ($name)"
  }
  set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if { $scan == "NULL" } {
    utl::error FLW 32 "no master SDFHx${drive}_ASAP7_75t_$vt"
  }

  # swapMaster refuses masters with more pins, so the scan flop is a new
  # instance that takes over the connections and then the name.
  set flop_name [$inst getName]
  set flop [odb::dbInst_create $block $scan ${flop_name}.scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if { $net != "NULL" } {
      [$flop findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $flop rename $flop_name
  [$flop findITerm SE] connect $scan_enable
  if { $swapped % $flops_per_tie == 0 } {
    set tie_name scan_tie_lo_[expr { $swapped / $flops_per_tie }]
    set tie [odb::dbInst_create $block $tie_master $tie_name]
    set tie_net [odb::dbNet_create $block $tie_name]
    [$tie findITerm L] connect $tie_net
  }
  [$flop findITerm SI] connect $tie_net
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped, [expr { ($swapped + $flops_per_tie - 1) / $flops_per_tie }] tie cells"

# Every flop is a scan flop
set plain 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [string match DFF* $name] || [string match DHL* $name] || [string match DLL* $name] } {
    puts "not a scan flop: [$inst getName] ($name)"
    incr plain
  }
}
if { $plain > 0 } {
  utl::error FLW 33 "$plain sequential cells have no scan input"
}

write_db $build/5_scan.odb
