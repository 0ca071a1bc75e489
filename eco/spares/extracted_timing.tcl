# Timing of a routed database on its own extracted parasitics

source flow/load.tcl

# Extraction
# As in the finish stage: one rule set, so every corner reads the same SPEF.
# This replaces the flow's own load_parasitics, which falls back to
# placement estimates on a block without wires.
proc load_parasitics { stage } {
  global platform corner_process extracted_spef
  set_parasitics
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $extracted_spef
  if { ![file exists $extracted_spef] || [file size $extracted_spef] == 0 } {
    utl::error ECO 60 "extraction wrote no SPEF to $extracted_spef"
  }
  foreach corner [dict keys $corner_process] {
    read_spef -corner $corner $extracted_spef
  }
}

# Edits on extracted parasitics
# Called once the SPEF is read. From then on each resizer command
# (insert_buffer, repair_design, repair_timing, remove_buffers) estimates
# from placement the nets that it changes as it ends, and every other net
# keeps its extracted parasitics. estimate_parasitics must not run in such a
# session: it leaves the estimator watching the database, and the next edit
# made through odb then stops the following resizer command with EST-0104.
# Edits made through odb are not followed here either. Their nets keep
# parasitics that no longer match their pins, and unannotated_drivers lists
# them.
proc estimate_edited_nets { } {
  set_parasitics
  est::set_parasitics_src placement
}

# Drivers without parasitics
# A driver counts only when its net has a load, which leaves out the dummy
# loads of the clock tree and unused input ports.
proc driver_net_loaded { name } {
  set block [ord::get_db_block]
  set pin [get_pins -quiet $name]
  if { $pin ne "" } {
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" || $net eq "NULL" } {
      return 0
    }
    set db_net [sta::sta_to_db_net $net]
  } else {
    set port [$block findBTerm $name]
    if { $port eq "NULL" } {
      utl::error ECO 61 "unknown driver $name in the parasitic annotation report"
    }
    set db_net [$port getNet]
    if { $db_net eq "NULL" } {
      return 0
    }
  }
  if { $db_net eq "NULL" } {
    utl::error ECO 61 "no net of driver $name in the database"
  }
  foreach iterm [$db_net getITerms] {
    if { [$iterm isInputSignal] } {
      return 1
    }
  }
  foreach port [$db_net getBTerms] {
    if { [$port getIoType] eq "OUTPUT" } {
      return 1
    }
  }
  return 0
}

# Unannotated and partially annotated drivers, as two lists
proc unannotated_drivers { report } {
  report_parasitic_annotation -report_unannotated > $report
  set stream [open $report]
  set lines [split [read $stream] \n]
  close $stream
  set section ""
  set missing {}
  set partial {}
  foreach line $lines {
    if { [regexp {^Found (\d+) unannotated drivers\.$} $line -> count(missing)] } {
      set section missing
    } elseif { [regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count(partial)] } {
      set section partial
    } elseif { [regexp {^ (\S+)$} $line -> driver] && $section eq "missing" } {
      if { [driver_net_loaded $driver] } {
        lappend missing $driver
      }
    } elseif { [regexp {^ (\S+)$} $line -> driver] && $section eq "partial" } {
      lappend partial $driver
    } elseif { [regexp {^  \S+$} $line] && $section eq "partial" } {
      continue
    } elseif { [string trim $line] ne "" } {
      utl::error ECO 62 "unparsed line in $report: $line"
    }
  }
  if { ![info exists count(missing)] || ![info exists count(partial)] } {
    utl::error ECO 63 "no driver counts in $report"
  }
  return [list $missing $partial]
}

# Worst endpoints of one check at one corner, worst first
proc worst_endpoints { corner side count } {
  set ends {}
  foreach end [find_timing_paths -path_delay $side -scenes $corner -group_path_count $count \
                 -endpoint_path_count 1 -sort_by_slack] {
    set slack [sta::time_sta_ui [$end slack]]
    if { $slack > 1e20 } {
      continue
    }
    # Checks without a data path, such as a clock gate's, give no startpoint.
    set start -
    if { ![catch { get_property $end startpoint } point] && $point ne "NULL" } {
      set start [get_full_name $point]
    }
    lappend ends [list $slack $start [get_full_name [$end pin]]]
  }
  return [lrange [lsort -real -index 0 $ends] 0 [expr { $count - 1 }]]
}

# Slacks in ps. Setup is read with scan_en low and hold with it free, as in
# the finish stage, whichever way the SDC holds scan_en.
proc timing_figures { } {
  global corner_process
  set figures [dict create]
  set_case_analysis 0 [get_ports scan_en]
  foreach corner [dict keys $corner_process] {
    dict set figures setup_wns_${corner}_ps [sta::worst_slack -corner $corner -max]
    dict set figures setup_tns_${corner}_ps [sta::total_negative_slack -corner $corner -max]
    dict set figures setup_paths_$corner [worst_endpoints $corner max 5]
  }
  unset_case_analysis [get_ports scan_en]
  foreach corner [dict keys $corner_process] {
    dict set figures hold_wns_${corner}_ps [sta::worst_slack -corner $corner -min]
    dict set figures hold_tns_${corner}_ps [sta::total_negative_slack -corner $corner -min]
    dict set figures hold_paths_$corner [worst_endpoints $corner min 5]
  }
  dict set figures slew_violations [sta::max_slew_violation_count]
  dict set figures capacitance_violations [sta::max_capacitance_violation_count]
  return $figures
}

proc write_summary { summary database annotation figures } {
  lassign $annotation missing partial
  set failures {}
  set stream [open $summary w]
  puts $stream "database $database"
  puts $stream "unannotated_loaded_drivers [llength $missing]"
  puts $stream "partially_annotated_drivers [llength $partial]"
  foreach name [lrange [concat $missing $partial] 0 19] {
    puts $stream "  $name"
  }
  if { [llength $missing] + [llength $partial] > 0 } {
    lappend failures "[llength $missing] unannotated and [llength $partial] partially annotated drivers"
  }
  dict for {key value} $figures {
    if { [string match *_paths_* $key] } {
      foreach path $value {
        puts $stream [format "%s %.1f %s -> %s" $key {*}$path]
      }
    } elseif { [string match *_ps $key] } {
      puts $stream [format "%s %.1f" $key $value]
      if { [string match *_wns_* $key] && $value < 0 } {
        lappend failures [format "%s %.1f" $key $value]
      }
    } else {
      puts $stream "$key $value"
      if { $value > 0 } {
        lappend failures "$key $value"
      }
    }
  }
  if { [llength $failures] > 0 } {
    puts $stream "FAIL [join $failures {, }]"
  } else {
    puts $stream PASS
  }
  close $stream
  puts [read_report $summary]
  return $failures
}

# The session runs when TIMING_DB names a database. An ECO session sources
# this file for its procedures alone.
if { ![info exists ::env(TIMING_DB)] } {
  return
}

set database $::env(TIMING_DB)
set summary $::env(TIMING_REPORT)
if { ![file readable $database] } {
  utl::error ECO 64 "cannot read $database"
}
file mkdir [file dirname $summary]
set stem [file rootname $summary]
set extracted_spef $stem.spef
file delete $summary $extracted_spef
read_design $database

# Constraints on the extracted wires
# The SPEF is read again after the SDC, because the timer keeps the reduced
# load of a net once the SDC has asked for a clock arrival.
set ::clock_tree_built 1
read_constraints extracted_timing
foreach corner [dict keys $corner_process] {
  read_spef -corner $corner $extracted_spef
}

set annotation [unannotated_drivers ${stem}_annotation.rpt]
if { [llength [lindex $annotation 0]] + [llength [lindex $annotation 1]] > 0 } {
  write_summary $summary $database $annotation {}
  utl::error ECO 65 "nets without extracted parasitics, see $summary"
}

# Figures and worst paths
set figures [timing_figures]
set_case_analysis 0 [get_ports scan_en]
foreach corner [dict keys $corner_process] {
  report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > ${stem}_setup_${corner}_paths.rpt
}
unset_case_analysis [get_ports scan_en]
foreach corner [dict keys $corner_process] {
  report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > ${stem}_hold_${corner}_paths.rpt
}
report_check_types -max_slew -max_capacitance -violators > ${stem}_electrical.rpt

set failures [write_summary $summary $database $annotation $figures]
if { [llength $failures] > 0 } {
  utl::error ECO 66 "timing on extracted parasitics: [join $failures {, }]"
}
