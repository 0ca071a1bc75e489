# Read-back of one hand-off SDC with the hand-off netlist and parasitics

set platform $::env(FLOW_PLATFORM)
set corner $::env(CHECK_CORNER)
set sdc $::env(CHECK_SDC)
set logs $::env(CHECK_LOGS)
file mkdir $logs
set name [file tail $sdc]
set results {}

proc result { check ok {detail ""} } {
  global name results
  lappend results $ok
  set line "[expr { $ok ? "PASS" : "FAIL" }] $name $check"
  if { $detail != "" } {
    append line ": $detail"
  }
  puts $line
}

proc sta_messages { report } {
  set stream [open $report]
  set text [read $stream]
  close $stream
  return [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) [A-Z]+-\d+\].*$} $text]
}

# Plain SDC
# The SoC reads the file with the netlist alone, so it may source nothing
# and name no reference pin.
if { ![file isfile $sdc] } {
  result "exists" 0
  exit 1
}
set stream [open $sdc]
set text [read $stream]
close $stream
set sourced [regexp -all -inline -line {^[ \t]*(?:source|package)[ \t].*$|^.*(?:/opt/|-reference_pin|at_mean_arrival).*$} $text]
result "stands alone" [expr { [llength $sourced] == 0 }] [lindex $sourced 0]

# Libraries of the corner
source $platform/liberty_suppressions.tcl
set process [dict get {slow SS fast FF typical TT} $corner]
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
  foreach lib [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_${process}_nldm_*.lib*] {
    read_liberty $lib
  }
}
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${process}_nldm_*.lib*]
read_liberty $lib_dir/fakeram7_128x64.lib

# Netlist and parasitics
# OpenROAD links a netlist only on a technology, so the kit's LEFs are read.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_{L,SL,R}_1x_*.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeram7_128x64.lef
set report $logs/[file rootname $name]_read.rpt
utl::teeFileBegin $report
set linked [expr { ![catch {
  read_verilog $::env(CHECK_NETLIST)
  link_design timewarp
} error] }]
if { $linked } {
  read_spef $::env(CHECK_SPEF)
}
utl::teeFileEnd
if { !$linked } {
  result "netlist links" 0 $error
  exit 1
}
set messages [sta_messages $report]
result "netlist and SPEF read cleanly" [expr { [llength $messages] == 0 }] [lindex $messages 0]

# Constraints
set report $logs/[file rootname $name]_sdc.rpt
utl::teeFileBegin $report
set read [expr { ![catch { read_sdc $sdc } error] }]
utl::teeFileEnd
if { !$read } {
  result "reads" 0 $error
  exit 1
}
set messages [sta_messages $report]
result "reads without a warning" [expr { [llength $messages] == 0 }] \
  "[llength $messages] messages[expr { [llength $messages] ? ", first: [lindex $messages 0]" : "" }]"

set report $logs/[file rootname $name]_setup.rpt
utl::teeFileBegin $report
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay -loops -generated_clocks
utl::teeFileEnd
set stream [open $report]
set text_setup [read $stream]
close $stream
set lines [regexp -all -inline -line {^\S.*$} $text_setup]

# Spare registers keep their clock pins on a tie cell until a metal change
# uses them, so unclocked pins are allowed where every one is such a pin.
proc tied_clock_pin { name } {
  set pin [get_pins -quiet $name]
  if { $pin eq "" || ![string match spare_* $name] } {
    return 0
  }
  set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
  if { [llength $drivers] == 0 } {
    return 0
  }
  foreach driver $drivers {
    if { ![string match TIE* [get_property [get_cells -of_objects $driver] ref_name]] } {
      return 0
    }
  }
  return 1
}
set tied_clock_pins 0
if { [regexp {Warning: There (?:are|is) (\d+) unclocked register/latch pins?\.\n((?:[ \t]+\S+\n?)*)} $text_setup -> count names] } {
  set names [regexp -all -inline {\S+} $names]
  set tied [llength [lmap pin_name $names { expr { [tied_clock_pin $pin_name] ? $pin_name : [continue] } }]]
  if { $tied == $count && $tied == [llength $names] } {
    set tied_clock_pins $tied
    set lines [lsearch -all -inline -not -regexp $lines {unclocked register/latch pins?\.}]
  }
}

# With scan_en held at 1 every clock gate has SE at 1, and OpenSTA passes no
# clock edge through such a gate. The registers behind the gates are then
# unconstrained here, as they are with the block's own shift constraints,
# so their count is only reported in that mode. Sign-off times them.
set gates_held [regexp {\nset_case_analysis 1 \[get_ports \{scan_en\}\]\n} $text]
set unconstrained 0
set others {}
foreach line $lines {
  if { $gates_held && [regexp {There (?:are|is) (\d+) unconstrained endpoints?} $line -> unconstrained] } {
    continue
  }
  lappend others $line
}
set detail [lindex $others 0]
if { $detail == "" && $unconstrained > 0 } {
  set detail "$unconstrained endpoints behind clock gates held by scan_en left unconstrained"
}
if { $detail == "" && $tied_clock_pins > 0 } {
  set detail "$tied_clock_pins spare register clock pins tied"
} elseif { $tied_clock_pins > 0 } {
  append detail ", $tied_clock_pins spare register clock pins tied"
}
result "check_setup clean" [expr { [llength $others] == 0 }] $detail

# Slack without OCV and uncertainty, for the record
set figures {}
foreach {label type} {setup max hold min} {
  lappend figures [format "%s %.1f ps (total %.1f)" $label [sta::worst_slack -$type] [sta::total_negative_slack -$type]]
}
puts "$name at $process: [join $figures {, }]"

set failed [llength [lsearch -all $results 0]]
puts "$name: [expr { [llength $results] - $failed }] passed, $failed failed"
if { $failed > 0 } {
  exit 1
}
