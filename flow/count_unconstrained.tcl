# Registers that the shift hand-off SDC leaves unconstrained with the kit's clock gates

set platform $::env(FLOW_PLATFORM)
set corner $::env(UNCONSTRAINED_CORNER)
set sdc $::env(UNCONSTRAINED_SDC)
set netlist $::env(UNCONSTRAINED_NETLIST)
set parasitics $::env(UNCONSTRAINED_SPEF)
set report_file $::env(UNCONSTRAINED_REPORT)
set expected $::env(UNCONSTRAINED_EXPECTED)
foreach file [list $sdc $netlist $parasitics] {
  if { ![file readable $file] } {
    utl::error FLW 140 "cannot read $file"
  }
}
if { [llength $expected] % 2 != 0 } {
  utl::error FLW 141 "expected figures are not name and value pairs: $expected"
}
file mkdir [file dirname $report_file]

# Kit libraries of the corner
# The sequential libraries are read as the kit ships them, with the
# condition on the clock gate's falling arc, as the SoC's timer reads them.
source $platform/liberty_suppressions.tcl
set process [dict get {slow SS fast FF typical TT} $corner]
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
  foreach lib [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_${process}_nldm_*.lib*] {
    read_liberty $lib
  }
}
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${process}_nldm_*.lib*]
set bank_macro fakeram7_128x64
read_liberty $lib_dir/$bank_macro.lib

# Hand-off netlist, parasitics and constraints
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_{L,SL,R}_1x_*.lef] {
  read_lef $lef
}
read_lef $platform/lef/$bank_macro.lef
read_verilog $netlist
link_design timewarp
read_spef $parasitics
read_sdc $sdc

# Unconstrained endpoints
set setup_report [file rootname $report_file]_setup.rpt
utl::teeFileBegin $setup_report
check_setup -verbose -unconstrained_endpoints
utl::teeFileEnd
set stream [open $setup_report]
set setup_lines [split [read $stream] \n]
close $stream
set stated ""
set endpoints {}
foreach line $setup_lines {
  if { [regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$} $line -> stated] } {
    continue
  }
  if { $stated ne "" && [regexp {^  (\S+)$} $line -> pin] } {
    lappend endpoints $pin
  } elseif { [string trim $line] ne "" } {
    utl::error FLW 142 "unparsed line in $setup_report: $line"
  }
}
if { $stated eq "" } {
  set stated 0
}

# Flops
set flops [dict create]
foreach cell [all_registers -edge_triggered -cells] {
  if { [get_property $cell ref_name] ne $bank_macro } {
    dict set flops [get_full_name $cell] ""
  }
}

# Clock gates held open by scan_en
# Each held gate's output is followed through the clock buffers and
# inverters to the flops that it clocks. The tree's dummy loads are
# inverters and buffers with no output net.
set gates [get_cells -filter "ref_name =~ ICG*" *]
set held 0
set dummy_loads 0
set other_loads {}
set group_of_gate [dict create]
set group_gates [dict create]
set gate_flops [dict create]
foreach gate $gates {
  set gate_name [get_full_name $gate]
  set enable [get_pins -of_objects $gate -filter "lib_pin_name == SE"]
  if { [llength $enable] != 1 || [sta::pin_sim_logic_value $enable] ne "1" } {
    continue
  }
  incr held
  set group [regsub -all {\[\d+\]} $gate_name {[*]}]
  dict set group_of_gate $gate_name $group
  dict lappend group_gates $group $gate_name
  set queue [get_pins -of_objects $gate -filter "direction == output"]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue driver]
    set net [$driver net]
    if { $net eq "NULL" } {
      incr dummy_loads
      continue
    }
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set name [get_full_name $cell]
      if { [dict exists $flops $name] } {
        dict set flops $name $gate_name
      } elseif { [regexp {^(BUF|HB|INV|CKINV)} [get_property $cell ref_name]] } {
        lappend queue {*}[get_pins -of_objects $cell -filter "direction == output"]
      } else {
        lappend other_loads [get_full_name $load]
      }
    }
  }
}
set gated_flops [dict filter $flops value ?*]
dict for {name gate_name} $gated_flops {
  dict incr gate_flops $gate_name
}

# Endpoints by cause
# An endpoint on a gated flop has no clock at all. Any other endpoint is
# explained only when its fanin starts at a gated flop and at no ungated one.
set kinds [dict create]
set group_pins [dict create]
set unexplained {}
foreach endpoint $endpoints {
  set slash [string last / $endpoint]
  set cell_name [string range $endpoint 0 [expr { $slash - 1 }]]
  set pin_name [string range $endpoint [expr { $slash + 1 }] end]
  if { $slash >= 0 && [dict exists $gated_flops $cell_name] } {
    set group [dict get $group_of_gate [dict get $gated_flops $cell_name]]
    dict incr kinds "gated $pin_name"
    set count [expr { [dict exists $group_pins $group $pin_name] ? [dict get $group_pins $group $pin_name] : 0 }]
    dict set group_pins $group $pin_name [incr count]
    continue
  }
  if { $slash < 0 } {
    set object [get_ports $endpoint]
    set kind output
  } else {
    set object [get_pins $endpoint]
    set kind "after_gated $pin_name"
  }
  set gated_starts 0
  set other_starts 0
  foreach start [get_fanin -to $object -flat -startpoints_only] {
    set start_cell [get_cells -quiet -of_objects $start]
    if { $start_cell eq "" } {
      continue
    }
    set start_name [get_full_name $start_cell]
    if { [dict exists $gated_flops $start_name] } {
      incr gated_starts
    } elseif { [dict exists $flops $start_name] } {
      incr other_starts
    }
  }
  if { $gated_starts > 0 && $other_starts == 0 } {
    dict incr kinds $kind
  } else {
    lappend unexplained $endpoint
  }
}
proc kind_count { pattern } {
  global kinds
  set total 0
  dict for {kind count} $kinds {
    if { [string match $pattern $kind] } {
      incr total $count
    }
  }
  return $total
}

# Report
set failures {}
set figures [dict create clock_gates [llength $gates] gates_held $held flops [dict size $flops] \
  flops_behind_gates [dict size $gated_flops] unconstrained_endpoints [llength $endpoints] \
  endpoints_on_gated_flops [kind_count "gated *"] endpoints_after_gated_flops [kind_count "after_gated *"] \
  endpoints_at_outputs [kind_count output]]
set report [open $report_file w]
puts $report "Registers left unconstrained by the shift hand-off SDC with the kit's clock gate model, $process"
puts $report "Constraints $sdc"
puts $report "Netlist $netlist"
puts $report "Parasitics $parasitics"
puts $report ""

foreach name {clock_gates gates_held flops flops_behind_gates} {
  puts $report "$name [dict get $figures $name]"
}
puts $report "dummy_gate_loads $dummy_loads"
if { [llength $other_loads] == 0 } {
  puts $report "other_gate_loads 0 PASS"
} else {
  puts $report "other_gate_loads [llength $other_loads] FAIL"
  lappend failures "[llength $other_loads] loads of held gates that are neither flops nor buffers"
}
foreach name [lrange $other_loads 0 19] {
  puts $report "  $name"
}
puts $report ""

puts $report [format "%-56s %5s %14s %6s %6s %6s %6s" gates count flops_per_gate flops D SI other]
set totals {0 0 0 0 0}
foreach group [lsort [dict keys $group_gates]] {
  set members [dict get $group_gates $group]
  set sizes {}
  set flop_count 0
  foreach gate_name $members {
    set size [expr { [dict exists $gate_flops $gate_name] ? [dict get $gate_flops $gate_name] : 0 }]
    lappend sizes $size
    incr flop_count $size
  }
  set sizes [lsort -integer -unique $sizes]
  set size_text [expr { [llength $sizes] == 1 ? $sizes : "[lindex $sizes 0] to [lindex $sizes end]" }]
  set pins {D 0 SI 0 other 0}
  if { [dict exists $group_pins $group] } {
    dict for {pin_name count} [dict get $group_pins $group] {
      dict incr pins [expr { $pin_name in {D SI} ? $pin_name : "other" }] $count
    }
  }
  puts $report [format "%-56s %5d %14s %6d %6d %6d %6d" $group [llength $members] $size_text $flop_count {*}[dict values $pins]]
  set totals [lmap total $totals value [list [llength $members] $flop_count {*}[dict values $pins]] { expr { $total + $value } }]
}
puts $report [format "%-56s %5d %14s %6d %6d %6d %6d" total [lindex $totals 0] "" {*}[lrange $totals 1 end]]
puts $report ""

puts $report "unconstrained_stated $stated"
foreach name {unconstrained_endpoints endpoints_on_gated_flops endpoints_after_gated_flops endpoints_at_outputs} {
  puts $report "$name [dict get $figures $name]"
}
foreach kind [lsort [dict keys $kinds]] {
  puts $report "  $kind [dict get $kinds $kind]"
}
if { $stated != [llength $endpoints] } {
  puts $report "endpoints_listed [llength $endpoints] of $stated FAIL"
  lappend failures "check_setup states $stated unconstrained endpoints and lists [llength $endpoints]"
}
if { [llength $unexplained] == 0 } {
  puts $report "unexplained_endpoints 0 PASS"
} else {
  puts $report "unexplained_endpoints [llength $unexplained] FAIL"
  lappend failures "[llength $unexplained] unconstrained endpoints not behind a held gate"
}
foreach name [lrange $unexplained 0 19] {
  puts $report "  $name"
}
puts $report ""

# Figures compared with those stated for the release
foreach {name value} $expected {
  if { ![dict exists $figures $name] } {
    puts $report "expected $name $value FAIL (no such figure)"
    lappend failures "no figure $name"
  } elseif { [dict get $figures $name] == $value } {
    puts $report "expected $name $value [dict get $figures $name] PASS"
  } else {
    puts $report "expected $name $value [dict get $figures $name] FAIL"
    lappend failures "$name [dict get $figures $name] where $value is stated"
  }
}

if { [llength $failures] == 0 } {
  puts $report "UNCONSTRAINED PASS"
  close $report
  puts "UNCONSTRAINED PASS"
} else {
  puts $report "Failed: [join $failures {, }]"
  puts $report "UNCONSTRAINED FAIL"
  close $report
  puts "UNCONSTRAINED FAIL: [join $failures {, }]"
  exit 1
}
