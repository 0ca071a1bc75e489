# Clock insertion delay and SLVT share of the final layout, at the slow corner

set platform $::env(FLOW_PLATFORM)
set database $::env(CLOCK_ODB)
set parasitics $::env(CLOCK_SPEF)
set constraints $::env(CLOCK_SDC)
set report_file $::env(CLOCK_REPORT)
foreach file [list $database $parasitics $constraints] {
  if { ![file readable $file] } {
    utl::error FLW 80 "cannot read $file"
  }
}
file mkdir [file dirname $report_file]
set_thread_count $::env(NUM_CORES)
source $platform/liberty_suppressions.tcl

# Slow corner only
# The session holds one corner, because OpenSTA mixes the clock latencies of
# several corners. The macro has only its typical view.
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
  set libs [glob -nocomplain $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_SS_nldm_*.lib*]
  if { [llength $libs] != 5 } {
    utl::error FLW 81 "expected five $vt SS libraries, found [llength $libs]"
  }
  foreach lib $libs {
    read_liberty $lib
  }
}
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*]
read_liberty $lib_dir/fakeram7_128x64.lib

# Design, parasitics and functional constraints
read_db $database
read_spef $parasitics
set ::clock_tree_built 1
read_sdc $constraints

# Standard cells and their threshold voltage
# Fillers and decaps (LEF class CORE SPACER), tap cells (CORE WELLTAP) and end
# caps are physical-only and are not counted.
set block [ord::get_db_block]
set cells 0
set slvt_cells 0
set macro_insts 0
set unknown_flavour {}
array set used_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if { [$master isBlock] } {
    incr macro_insts
    set used_masters([$master getName]) 1
    continue
  }
  if { $type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type] } {
    continue
  }
  set name [$master getName]
  set used_masters($name) 1
  incr cells
  if { [string match *_ASAP7_75t_SL $name] } {
    incr slvt_cells
  } elseif { ![string match *_ASAP7_75t_L $name] && ![string match *_ASAP7_75t_R $name] } {
    lappend unknown_flavour [$inst getName]
  }
}

# Timing views
# A master without Liberty would hide its clock pins from the search below.
set no_timing {}
foreach name [lsort [array names used_masters]] {
  if { [get_lib_cells -quiet */$name] == "" } {
    lappend no_timing $name
  }
}

# Active edge of a clock pin
# This is the edge that the cell's setup checks refer to. It is empty where
# the pin has no setup check or checks on both edges.
proc active_edge { pin } {
  global active_edges
  set key [get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]
  if { [info exists active_edges($key)] } {
    return $active_edges($key)
  }
  set found {}
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while { [$edges has_next] } {
    set edge [$edges next]
    if { [$edge role] eq "setup" } {
      foreach arc [$edge timing_arcs] {
        if { [$arc from_edge_name] ni $found } {
          lappend found [$arc from_edge_name]
        }
      }
    }
  }
  $edges finish
  set active_edges($key) [expr { [llength $found] == 1 ? $found : "" }]
  return $active_edges($key)
}

# Late arrival at a clock pin, per clock
# Each arrival is taken from the source edge that launched it, so that an
# inverted branch is measured like the others.
proc late_arrivals { pin transition } {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator $transition max]
  while { [$paths has_next] } {
    set path [$paths next]
    if { ![regexp {^\S+ \S+ \S+ (\S+) ([\^v]) \(clock (\w+)\)} [$path tag] -> clock mark mode] } {
      continue
    }
    if { $mode ne "prop" } {
      dict set found $clock ideal
      continue
    }
    set edge_time [[sta::find_clock $clock] time [expr { $mark eq "^" ? "rise" : "fall" }]]
    set latency [expr { [$path arrival] - $edge_time }]
    if { ![dict exists $found $clock] || ([dict get $found $clock] ne "ideal" && $latency > [dict get $found $clock]) } {
      dict set found $clock $latency
    }
  }
  $paths finish
  return $found
}

# Clock sinks
# A sink is an input with the Liberty clock attribute. Besides register and
# macro clock pins, that is the clock pin of a cell that passes the clock on
# (a clock gate).
sta::find_timing
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master isBlock] } {
      lappend macro_masters [$master getName]
    }
  }
}
set unknown_arrival {}
set unknown_edge {}
set ideal_arrival {}
set other_sinks {}
set tied_clock {}
array set sinks {}
foreach pin [get_pins -hierarchical -filter "is_clock == 1" *] {
  if { [get_property $pin direction] ne "input" } {
    continue
  }
  set name [get_full_name $pin]
  set cell [get_cells -of_objects $pin]
  if { [get_property $cell ref_name] in $macro_masters } {
    set kind macros
  } elseif { [get_property $pin is_register_clock] } {
    set kind registers
  } else {
    set kind other
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if { [llength [get_property $output clocks]] > 0 } {
        set kind gates
      }
    }
  }
  if { $kind eq "other" } {
    lappend other_sinks $name
    continue
  }

  # A spare register has its clock pin tied to a tie cell until a metal
  # change hangs it on a leaf, so it has no arrival and is counted apart.
  set tied 0
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
    if { [string match {TIE*} [get_property [get_cells -of_objects $driver] ref_name]] } {
      set tied 1
    }
  }
  if { $tied } {
    lappend tied_clock $name
    continue
  }
  set edge [active_edge $pin]
  if { $edge eq "" } {
    lappend unknown_edge $name
    continue
  }
  set arrivals [late_arrivals $pin $edge]
  if { [dict size $arrivals] == 0 } {
    lappend unknown_arrival $name
  }
  dict for {clock latency} $arrivals {
    if { $latency eq "ideal" } {
      lappend ideal_arrival $name
    } else {
      lappend sinks($clock,$kind) [list [expr { $latency * 1e12 }] $name]
    }
  }
}

# Parasitics of the clock network
# A clock net missing from the SPEF would be timed without its wire and pass
# too early, so every one must be annotated. The tree's dummy loads drive no
# wire and are left out.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
proc drives_clock { name } {
  global clock_ports
  if { $name in $clock_ports } {
    return 1
  }
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    if { [get_ports -quiet $name] ne "" } {
      return 0
    }
    utl::error FLW 82 "unknown driver $name in the parasitic annotation report"
  }
  if { [llength [get_property $pin clocks]] == 0 } {
    return 0
  }
  set net [get_nets -quiet -of_objects $pin]
  return [expr { $net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 }]
}
set annotation_report [file rootname $report_file]_annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation_report
set stream [open $annotation_report]
set annotation [split [read $stream] \n]
close $stream
set section ""
set unannotated_clock {}
foreach line $annotation {
  if { [regexp {^Found (\d+) unannotated drivers\.$} $line -> unannotated] } {
    set section drivers
  } elseif { [regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial] } {
    set section partial
  } elseif { [regexp {^ (\S+)$} $line -> driver] && $section ne "" } {
    set clock_driver [drives_clock $driver]
    if { $section eq "drivers" && $clock_driver } {
      lappend unannotated_clock $driver
    }
  } elseif { [regexp {^  (\S+)$} $line -> load] && $section eq "partial" } {
    if { $clock_driver } {
      lappend unannotated_clock $load
    }
  } elseif { [string trim $line] ne "" } {
    utl::error FLW 83 "unparsed line in $annotation_report: $line"
  }
}
if { ![info exists unannotated] || ![info exists partial] } {
  utl::error FLW 84 "no driver counts in $annotation_report"
}

# Report
# The macro lead and its tolerance are those that the clock tree stage builds.
set insertion_limit 350.0
set macro_lead 50.0
set macro_lead_tolerance 10.0
set slvt_limit 28.0
set failures {}
set report [open $report_file w]
puts $report "Clock insertion delay at SS, late arrival with propagated clocks on extracted parasitics"
puts $report "Database $database"
puts $report "Parasitics $parasitics"
puts $report "Constraints $constraints"
puts $report "Limit $insertion_limit ps"
puts $report ""

set clocks {clk_core clk_ring}
foreach key [array names sinks] {
  set clock [lindex [split $key ,] 0]
  if { $clock ni $clocks } {
    lappend clocks $clock
  }
}
proc mean { items } {
  set sum 0.0
  foreach item $items {
    set sum [expr { $sum + [lindex $item 0] }]
  }
  return [expr { $sum / [llength $items] }]
}

set macro_sinks 0
puts $report [format "%-10s %-10s %7s %8s %8s %8s" clock kind sinks max_ps min_ps mean_ps]
foreach clock $clocks {
  set merged {}
  foreach kind {registers gates macros} {
    set members {}
    if { [info exists sinks($clock,$kind)] } {
      set members [lsort -real -index 0 $sinks($clock,$kind)]
    }
    if { $kind eq "macros" } {
      incr macro_sinks [llength $members]
    }
    set merged [concat $merged $members]
    if { [llength $members] == 0 } {
      puts $report [format "%-10s %-10s %7d %8s %8s %8s" $clock $kind 0 - - -]
    } else {
      puts $report [format "%-10s %-10s %7d %8.1f %8.1f %8.1f" $clock $kind [llength $members] \
        [lindex $members end 0] [lindex $members 0 0] [mean $members]]
    }
  }
  set clock_sinks($clock) [lsort -real -index 0 $merged]
}
puts $report ""

foreach clock $clocks {
  set merged $clock_sinks($clock)
  puts $report "$clock sinks [llength $merged]"
  if { [llength $merged] == 0 } {
    puts $report "$clock insertion FAIL (no sinks)"
    lappend failures "$clock has no sinks"
    puts $report ""
    continue
  }
  set largest [lindex $merged end 0]
  puts $report [format "%s insertion_max_ps %.1f %s" $clock {*}[lindex $merged end]]
  puts $report [format "%s insertion_min_ps %.1f %s" $clock {*}[lindex $merged 0]]
  puts $report [format "%s insertion_mean_ps %.1f" $clock [mean $merged]]
  if { $largest > $insertion_limit } {
    puts $report [format "%s insertion FAIL (%.1f ps over %.0f ps)" $clock $largest $insertion_limit]
    lappend failures [format "%s insertion %.1f ps" $clock $largest]
  } else {
    puts $report "$clock insertion PASS"
  }
  puts $report ""
}

# Bank macros
# Every macro must be clocked ahead of the mean register arrival of its clock
# by the lead that the clock tree stage builds, within its tolerance.
puts $report [format "Bank macro clock pins, lead over the mean register arrival %.0f ps +- %.0f ps" \
  $macro_lead $macro_lead_tolerance]
puts $report [format "  %-10s %-44s %8s %8s" clock pin arrival lead]
foreach clock $clocks {
  if { ![info exists sinks($clock,macros)] } {
    continue
  }
  if { ![info exists sinks($clock,registers)] } {
    lappend failures "$clock clocks macros but no registers"
    continue
  }
  set register_mean [mean $sinks($clock,registers)]
  foreach item [lsort -index 1 -dictionary $sinks($clock,macros)] {
    lassign $item arrival name
    set lead [expr { $register_mean - $arrival }]
    if { abs($lead - $macro_lead) <= $macro_lead_tolerance } {
      set verdict PASS
    } else {
      set verdict FAIL
      lappend failures [format "%s lead %.1f ps" $name $lead]
    }
    puts $report [format "  %-10s %-44s %8.1f %8.1f %s" $clock $name $arrival $lead $verdict]
  }
}
puts $report "macro_instances $macro_insts"
puts $report "macro_sinks $macro_sinks"
if { $macro_insts != 16 || $macro_sinks != 16 } {
  lappend failures "$macro_insts macros and $macro_sinks macro clock sinks, expected 16"
}
puts $report ""

# Sinks on trunk nets
# The walk runs from both clock ports through buffers, inverters and clock
# gates. A register or macro clock pin on a net that also drives a buffer or
# inverter makes the router take that net for a leaf. Dummy loads of the
# tree builder have no output and do not count.
set on_trunks {}
set queue {}
foreach port {clk_core clk_ring} {
  lappend queue [[$block findBTerm $port] getNet]
}
while { [llength $queue] > 0 } {
  set queue [lassign $queue net]
  set net_sinks {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if { [string match BUF* $name] || [string match *INV* $name] } {
      set output [[$inst findITerm Y] getNet]
      if { $output != "NULL" } {
        incr buffers
        lappend queue $output
      }
    } elseif { [string match ICG* $name] && [[$iterm getMTerm] getName] == "CLK" } {
      set output [[$inst findITerm GCLK] getNet]
      if { $output != "NULL" } {
        lappend queue $output
      }
    } else {
      lappend net_sinks $iterm
    }
  }
  if { $buffers > 0 } {
    lappend on_trunks {*}$net_sinks
  }
}
if { [llength $on_trunks] == 0 } {
  puts $report "sinks_on_trunk_nets 0 PASS"
} else {
  puts $report "sinks_on_trunk_nets [llength $on_trunks] FAIL"
  lappend failures "[llength $on_trunks] sinks on trunk nets"
}
foreach iterm [lrange $on_trunks 0 19] {
  puts $report "  [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [[$iterm getNet] getName]"
}
puts $report ""

# Sinks that could not be measured
foreach {label names} [list unknown_edge $unknown_edge unknown_arrival $unknown_arrival \
                         ideal_arrival $ideal_arrival unclassified_clock_pins $other_sinks \
                         masters_without_timing $no_timing unannotated_clock_pins $unannotated_clock \
                         unknown_flavour $unknown_flavour] {
  puts $report "$label [llength $names]"
  foreach name [lrange $names 0 19] {
    puts $report "  $name"
  }
  if { [llength $names] > 0 } {
    lappend failures "$label [llength $names]"
  }
}
puts $report "tied_clock_pins [llength $tied_clock]"
foreach name [lrange $tied_clock 0 4] {
  puts $report "  $name"
}
puts $report "unannotated_drivers_all_nets $unannotated"
puts $report "partially_unannotated_drivers_all_nets $partial"
puts $report ""

# SLVT share
puts $report "SLVT share of standard cells, physical-only cells (fillers, decaps, tap cells, end caps) left out"
puts $report "Limit $slvt_limit %"
puts $report "standard_cells $cells"
puts $report "slvt_cells $slvt_cells"
if { $cells == 0 } {
  puts $report "slvt FAIL (no standard cells)"
  lappend failures "no standard cells"
} else {
  set share [expr { 100.0 * $slvt_cells / $cells }]
  if { $share > $slvt_limit } {
    puts $report [format "slvt_share_pct %.2f FAIL" $share]
    lappend failures [format "SLVT share %.2f %%" $share]
  } else {
    puts $report [format "slvt_share_pct %.2f PASS" $share]
  }
}
puts $report ""

if { [llength $failures] == 0 } {
  puts $report "CLOCK PASS"
  close $report
  puts "CLOCK PASS"
} else {
  puts $report "Failed: [join $failures {, }]"
  puts $report "CLOCK FAIL"
  close $report
  puts "CLOCK FAIL: [join $failures {, }]"
  exit 1
}
