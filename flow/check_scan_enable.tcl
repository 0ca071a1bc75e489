# Scan enable against the shift and capture edges on the final layout, one corner a session

set database $::env(SCAN_ENABLE_ODB)
set parasitics $::env(SCAN_ENABLE_SPEF)
set limits_file $::env(SCAN_ENABLE_LIMITS)
set report_file $::env(SCAN_ENABLE_REPORT)
foreach file [list $database $parasitics $limits_file] {
  if { ![file readable $file] } {
    utl::error FLW 130 "cannot read $file"
  }
}
file mkdir [file dirname $report_file]

# One corner, with the clock gate libraries as sign-off reads them
set corner $::env(SCAN_ENABLE_CORNER)
set process [dict get {slow SS fast FF} $corner]
set ::env(FLOW_CORNERS) $corner
source flow/load.tcl
read_design $database

# Parasitics
# A SPEF of another database reads with warnings only, so every message of
# either read fails the check.
proc read_parasitics { log } {
  global parasitics
  utl::teeFileBegin $log
  read_spef $parasitics
  utl::teeFileEnd
  return [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) [A-Z]+-\d+\].*$} [read_report $log]]
}
set spef_messages [read_parasitics [file rootname $report_file]_spef.log]
set_cmd_units -time ps -capacitance fF

# Limits of shift mode
if { [catch { exec $::env(PYTHON) flow/port_limits.py $limits_file --mode shift --port scan_en \
                --clocks clk_core clk_ring } text] } {
  utl::error FLW 131 "cannot read the shift limits: $text"
}
set limits [dict create]
foreach line [split $text \n] {
  if { [llength $line] != 2 } {
    utl::error FLW 132 "unparsed limit line: $line"
  }
  dict set limits {*}$line
}

# Shift-capture clocks
# scan_en falls after the last shift edge and must settle at every SE pin
# before the capture edge one shift period later. It must also reach no SE
# pin before the hold requirement of that last shift edge, so the hold
# check at the launch edge is the one we need. The same holds for the rise
# after a capture edge. Both clocks get the same waveform, so an SE pin on
# clk_ring is timed against the clk_ring edge of that same shift or capture.
set clocks {clk_core clk_ring}
foreach clock $clocks {
  create_clock -name $clock -period [expr { 1000.0 * [dict get $limits period_ns/$clock] }] [get_ports $clock]
  set_clock_uncertainty -setup [expr { 1000.0 * [dict get $limits setup_uncertainty_ns/$clock] }] [get_clocks $clock]
  set_clock_uncertainty -hold [expr { 1000.0 * [dict get $limits hold_uncertainty_ns/$clock] }] [get_clocks $clock]
}
set_propagated_clock [all_clocks]

# On-chip variation of sign-off
set derate 0.05
foreach type {-cell_delay -net_delay} {
  set_timing_derate -early [expr { 1.0 - $derate }] $type
  set_timing_derate -late [expr { 1.0 + $derate }] $type
}

# Drivers and loads
set_driving_cell -lib_cell [dict get $limits driver] -pin Y [all_inputs]
set_load [dict get $limits load_ff] [all_outputs]

# Scan enable budget
# It counts from the clk_core register nearest the mean arrival, as every
# budget of the block's constraints does. The timer keeps a net's reduced
# load once an arrival has been asked for, so the SPEF is read again.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
if { [dict exists $limits input_max_ns] } {
  set budget [expr { 1000.0 * [dict get $limits input_max_ns] }]
  set budget_text "[dict get $limits input_max_ns] ns"
  set minimum [expr { 1000.0 * [dict get $limits input_min_ns] }]
  set minimum_text "[dict get $limits input_min_ns] ns"
} else {
  set budget [expr { [dict get $limits input_max_pct] / 100.0 * 1000.0 * [dict get $limits period_ns/clk_core] }]
  set budget_text "[dict get $limits input_max_pct]% of the clk_core period"
  set minimum [expr { [dict get $limits input_min_pct] / 100.0 * 1000.0 * [dict get $limits period_ns/clk_core] }]
  set minimum_text "[dict get $limits input_min_pct]% of the clk_core period"
}
set_input_delay {*}$core_edge -max $budget [get_ports scan_en]
set_input_delay {*}$core_edge -min $minimum [get_ports scan_en]
lappend spef_messages {*}[read_parasitics [file rootname $report_file]_spef_again.log]
set reference [expr { [llength $core_edge] == 4 ? [get_full_name [lindex $core_edge 3]] : "the clock edge" }]

# SE pins of the netlist
# The database escapes the brackets in a name and the timer does not, so
# both sides are compared without backslashes.
proc plain { name } {
  return [string map {\\ {}} $name]
}
# A spare register has SE tied low until a metal change splices it into a
# chain, so an SE pin on a net that only tie cells drive is counted apart.
set block [ord::get_db_block]
set netlist_pins [dict create]
set tied_pins 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SE]
  if { $enable eq "NULL" } {
    continue
  }
  set tied 0
  if { [$enable getNet] ne "NULL" } {
    set drivers [lmap iterm [[$enable getNet] getITerms] { expr { [$iterm isOutputSignal] ? $iterm : [continue] } }]
    set tied [expr { [llength $drivers] > 0 }]
    foreach driver $drivers {
      if { ![string match TIE* [[[$driver getInst] getMaster] getName]] } {
        set tied 0
      }
    }
  }
  if { $tied } {
    incr tied_pins
  } else {
    dict set netlist_pins [plain "[$inst getName]/SE"] [[$inst getMaster] getName]
  }
}

# Scan enable tree
# The walk runs from the port through buffers and inverters and stops at
# any other load, which the timer then follows on its own.
set tree_nets {}
set tree_buffers 0
set tree_pins [dict create]
set other_loads {}
set queue [list [[$block findBTerm scan_en] getNet]]
while { [llength $queue] > 0 } {
  set queue [lassign $queue net]
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set pin_name [[$iterm getMTerm] getName]
    set output [$inst findITerm Y]
    if { $pin_name eq "SE" } {
      dict set tree_pins [plain "[$inst getName]/SE"] 1
    } elseif { [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL" } {
      incr tree_buffers
      lappend queue [$output getNet]
    } else {
      lappend other_loads [plain "[$inst getName]/$pin_name"]
    }
  }
}

# Parasitics of the tree
set annotation_report [file rootname $report_file]_annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation_report
set stream [open $annotation_report]
set annotation [split [read $stream] \n]
close $stream
set section ""
set unannotated_drivers [dict create]
foreach line $annotation {
  if { [regexp {^Found (\d+) unannotated drivers\.$} $line -> unannotated] } {
    set section drivers
  } elseif { [regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial] } {
    set section partial
  } elseif { [regexp {^ (\S+)$} $line -> driver] && $section ne "" } {
    dict set unannotated_drivers [plain $driver] 1
  } elseif { [regexp {^  (\S+)$} $line] && $section eq "partial" } {
    continue
  } elseif { [string trim $line] ne "" } {
    utl::error FLW 133 "unparsed line in $annotation_report: $line"
  }
}
if { ![info exists unannotated] || ![info exists partial] } {
  utl::error FLW 134 "no driver counts in $annotation_report"
}
set unannotated_tree {}
foreach net $tree_nets {
  set driver ""
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      set driver [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [plain "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if { $driver eq "" || [dict exists $unannotated_drivers $driver] } {
    lappend unannotated_tree [$net getName]
  }
}

# Paths from scan_en
# Two paths per endpoint give its rising and its falling arrival. The timer
# drops these path ends at its next search, so the port arrival on the
# latest path is read before any other report.
set ends [find_timing_paths -from [get_ports scan_en] -path_delay max -group_path_count 10000000 -endpoint_path_count 2]
set timed [dict create]
set latest_end ""
set latest_arrival -1e30
foreach end $ends {
  set slack [sta::time_sta_ui [$end slack]]
  if { $slack > 1e20 } {
    continue
  }
  set pin [$end pin]
  set name [plain [get_full_name $pin]]
  set arrival [sta::time_sta_ui [$end data_arrival_time]]
  if { $arrival > $latest_arrival } {
    set latest_arrival $arrival
    set latest_end $end
  }
  set clock [sta::get_name [$end target_clk]]
  if { [dict exists $timed $name] } {
    lassign [dict get $timed $name] - - worst_slack latest
    set slack [expr { min($slack, $worst_slack) }]
    set arrival [expr { max($arrival, $latest) }]
  }
  dict set timed $name [list $pin $clock $slack $arrival]
}
set port_arrival ""
if { $latest_end ne "" } {
  foreach point [get_property $latest_end points] {
    if { $port_arrival eq "" && [get_full_name [get_property $point pin]] eq "scan_en" } {
      set port_arrival [get_property $point arrival]
    }
  }
}

# Paths from scan_en, earliest arrivals
set hold_ends [find_timing_paths -from [get_ports scan_en] -path_delay min -group_path_count 10000000 \
  -endpoint_path_count 2]
set hold_timed [dict create]
foreach end $hold_ends {
  set slack [sta::time_sta_ui [$end slack]]
  if { $slack > 1e20 } {
    continue
  }
  set pin [$end pin]
  set name [plain [get_full_name $pin]]
  set arrival [sta::time_sta_ui [$end data_arrival_time]]
  set clock [sta::get_name [$end target_clk]]
  if { [dict exists $hold_timed $name] } {
    lassign [dict get $hold_timed $name] - - worst_slack earliest
    set slack [expr { min($slack, $worst_slack) }]
    set arrival [expr { min($arrival, $earliest) }]
  }
  dict set hold_timed $name [list $pin $clock $slack $arrival]
}

set untimed {}
set hold_untimed {}
dict for {pin master} $netlist_pins {
  if { ![dict exists $timed $pin] } {
    lappend untimed $pin
  }
  if { ![dict exists $hold_timed $pin] } {
    lappend hold_untimed $pin
  }
}
set other_ends {}
dict for {pin entry} $timed {
  if { ![dict exists $netlist_pins $pin] } {
    lappend other_ends $pin
  }
}

# Report
set failures {}
set report [open $report_file w]
puts $report "Scan enable against the last shift edge and the capture edge, $process, [expr { round(100 * $derate) }]% OCV, extracted parasitics"
puts $report "Database $database"
puts $report "Parasitics $parasitics"
puts $report "Limits $limits_file"
foreach clock $clocks {
  puts $report [format "capture %s %.1f ps after the last shift edge, setup uncertainty %.1f ps, hold uncertainty %.1f ps" \
    $clock [expr { 1000.0 * [dict get $limits period_ns/$clock] }] \
    [expr { 1000.0 * [dict get $limits setup_uncertainty_ns/$clock] }] [expr { 1000.0 * [dict get $limits hold_uncertainty_ns/$clock] }]]
}
puts $report [format "scan_en input delay %.1f ps (%s) from %s" $budget $budget_text $reference]
puts $report [format "scan_en minimum input delay %.1f ps (%s) from %s" $minimum $minimum_text $reference]
puts $report "driver [dict get $limits driver], load [dict get $limits load_ff] fF"
puts $report ""

puts $report "tree_buffers $tree_buffers"
puts $report "tree_nets [llength $tree_nets]"
puts $report "tree_other_loads [llength $other_loads]"
foreach name [lrange $other_loads 0 19] {
  puts $report "  $name"
}
if { [llength $unannotated_tree] == 0 } {
  puts $report "unannotated_tree_nets 0 PASS"
} else {
  puts $report "unannotated_tree_nets [llength $unannotated_tree] FAIL"
  lappend failures "[llength $unannotated_tree] scan enable nets without parasitics"
}
foreach name [lrange $unannotated_tree 0 19] {
  puts $report "  $name"
}
if { [llength $spef_messages] == 0 } {
  puts $report "spef_messages 0 PASS"
} else {
  puts $report "spef_messages [llength $spef_messages] FAIL"
  lappend failures "[llength $spef_messages] messages reading $parasitics"
}
foreach line [lrange $spef_messages 0 9] {
  puts $report "  $line"
}
puts $report "unannotated_drivers_all_nets $unannotated"
puts $report "partially_unannotated_drivers_all_nets $partial"
puts $report ""

puts $report "se_pins_netlist [dict size $netlist_pins]"
puts $report "se_pins_tied $tied_pins"
puts $report "se_pins_on_tree [dict size $tree_pins]"
puts $report "se_pins_timed [expr { [dict size $netlist_pins] - [llength $untimed] }]"
if { [dict size $netlist_pins] == 0 } {
  puts $report "se_pins_untimed 0 FAIL (no SE pins)"
  lappend failures "no SE pins in the netlist"
} elseif { [llength $untimed] == 0 } {
  puts $report "se_pins_untimed 0 PASS"
} else {
  puts $report "se_pins_untimed [llength $untimed] FAIL"
  lappend failures "[llength $untimed] of [dict size $netlist_pins] SE pins untimed"
}
foreach name [lrange [lsort -dictionary $untimed] 0 19] {
  puts $report "  $name"
}
puts $report "other_endpoints [llength $other_ends]"
foreach name [lrange [lsort -dictionary $other_ends] 0 19] {
  puts $report "  $name"
}
puts $report ""

# By clock and kind
proc pin_kind { pin } {
  global netlist_pins
  if { ![dict exists $netlist_pins $pin] } {
    return other
  } elseif { [string match ICG* [dict get $netlist_pins $pin]] } {
    return gates
  }
  return flops
}
set groups [dict create]
dict for {pin entry} $timed {
  lassign $entry - clock slack arrival
  dict lappend groups "$clock [pin_kind $pin]" [list $pin $slack $arrival]
}
puts $report [format "%-9s %-6s %6s %10s %10s  %s" clock kind pins latest_ps slack_ps "worst endpoint"]
foreach key [lsort [dict keys $groups]] {
  set members [dict get $groups $key]
  set latest [lindex [lsort -real -index 2 $members] end]
  set worst [lindex [lsort -real -index 1 $members] 0]
  puts $report [format "%-9s %-6s %6d %10.1f %10.1f  %s" {*}$key [llength $members] \
    [lindex $latest 2] [lindex $worst 1] [lindex $worst 0]]
}
puts $report ""

set everything {}
dict for {pin entry} $timed {
  lappend everything [list $pin {*}[lrange $entry 2 3] [lindex $entry 0]]
}
if { [llength $everything] == 0 || $port_arrival eq "" } {
  puts $report "worst_slack_ps FAIL (no path from scan_en)"
  lappend failures "no path from scan_en"
} else {
  set latest [lindex [lsort -real -index 2 $everything] end]
  set worst [lindex [lsort -real -index 1 $everything] 0]
  puts $report [format "port_arrival_ps %.1f" $port_arrival]
  puts $report [format "latest_arrival_ps %.1f %s" [lindex $latest 2] [lindex $latest 0]]
  puts $report [format "tree_delay_ps %.1f" [expr { [lindex $latest 2] - $port_arrival }]]
  if { [lindex $worst 1] < 0 } {
    puts $report [format "worst_slack_ps %.1f %s FAIL" [lindex $worst 1] [lindex $worst 0]]
    lappend failures [format "slack %.1f ps at %s" [lindex $worst 1] [lindex $worst 0]]
  } else {
    puts $report [format "worst_slack_ps %.1f %s PASS" [lindex $worst 1] [lindex $worst 0]]
  }
  puts $report ""
  puts $report "Worst path"
  sta::redirect_string_begin
  report_checks -from [get_ports scan_en] -to [lindex $worst 3] -path_delay max \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1
  puts $report [sta::redirect_string_end]
}

# Hold against the last shift edge
puts $report "se_pins_hold_timed [expr { [dict size $netlist_pins] - [llength $hold_untimed] }]"
if { [dict size $netlist_pins] == 0 } {
  puts $report "se_pins_hold_untimed 0 FAIL (no SE pins)"
} elseif { [llength $hold_untimed] == 0 } {
  puts $report "se_pins_hold_untimed 0 PASS"
} else {
  puts $report "se_pins_hold_untimed [llength $hold_untimed] FAIL"
  lappend failures "[llength $hold_untimed] of [dict size $netlist_pins] SE pins without a hold check"
}
foreach name [lrange [lsort -dictionary $hold_untimed] 0 19] {
  puts $report "  $name"
}
puts $report ""

set groups [dict create]
dict for {pin entry} $hold_timed {
  lassign $entry - clock slack arrival
  dict lappend groups "$clock [pin_kind $pin]" [list $pin $slack $arrival]
}
puts $report [format "%-9s %-6s %6s %11s %10s  %s" clock kind pins earliest_ps slack_ps "worst endpoint"]
foreach key [lsort [dict keys $groups]] {
  set members [dict get $groups $key]
  set earliest [lindex [lsort -real -index 2 $members] 0]
  set worst [lindex [lsort -real -index 1 $members] 0]
  puts $report [format "%-9s %-6s %6d %11.1f %10.1f  %s" {*}$key [llength $members] \
    [lindex $earliest 2] [lindex $worst 1] [lindex $worst 0]]
}
puts $report ""

# The hold slack moves one for one with the minimum input delay, so the
# earliest legal change of scan_en is the minimum less the worst slack.
set everything {}
dict for {pin entry} $hold_timed {
  lappend everything [list $pin {*}[lrange $entry 2 3] [lindex $entry 0]]
}
if { [llength $everything] == 0 } {
  puts $report "hold_worst_slack_ps FAIL (no hold check from scan_en)"
  lappend failures "no hold check from scan_en"
} else {
  set earliest [lindex [lsort -real -index 2 $everything] 0]
  set worst [lindex [lsort -real -index 1 $everything] 0]
  puts $report [format "earliest_arrival_ps %.1f %s" [lindex $earliest 2] [lindex $earliest 0]]
  if { [lindex $worst 1] < 0 } {
    puts $report [format "hold_worst_slack_ps %.1f %s FAIL" [lindex $worst 1] [lindex $worst 0]]
    lappend failures [format "hold slack %.1f ps at %s" [lindex $worst 1] [lindex $worst 0]]
  } else {
    puts $report [format "hold_worst_slack_ps %.1f %s PASS" [lindex $worst 1] [lindex $worst 0]]
  }
  puts $report [format "hold_earliest_change_ps %.1f from %s" [expr { $minimum - [lindex $worst 1] }] $reference]
  puts $report ""
  puts $report "Worst hold path"
  sta::redirect_string_begin
  report_checks -from [get_ports scan_en] -to [lindex $worst 3] -path_delay min \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1
  puts $report [sta::redirect_string_end]
}

if { [llength $failures] == 0 } {
  puts $report "SCAN ENABLE PASS"
  close $report
  puts "SCAN ENABLE PASS"
} else {
  puts $report "Failed: [join $failures {, }]"
  puts $report "SCAN ENABLE FAIL"
  close $report
  puts "SCAN ENABLE FAIL: [join $failures {, }]"
  exit 1
}
