# Flow timing of a routed database against sign-off's figures, mode by mode

set step $::env(COMPARE_STEP)
set database $::env(COMPARE_ODB)
set parasitics $::env(COMPARE_SPEF)
set out $::env(FLOW_BUILD)
foreach file [list $database $parasitics] {
  if { ![file readable $file] } {
    puts stderr "compare_timing: cannot read $file"
    exit 1
  }
}

# Slack of every endpoint at one corner, worst path each
proc write_slacks { file corner sides } {
  set stream [open $file w]
  foreach side $sides {
    set count 0
    foreach end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 10000000 -endpoint_path_count 1] {
      set slack [$end slack]
      if { $slack > 1e20 } {
        continue
      }
      puts $stream [join [list $side [format %.4f [sta::time_sta_ui $slack]] [get_full_name [$end pin]] \
        [get_full_name [get_property $end startpoint]]] \t]
      incr count
    }
    if { $count == 0 } {
      close $stream
      utl::error FLW 91 "no $side paths at the $corner corner"
    }
  }
  close $stream
}

# Flow view
# Both corners in one session and the flow SDC, read as the stage scripts
# read them, right after the database and ahead of the parasitics. Setup is
# timed with scan_en held low and hold with it free, as the stages repair.
if { $step == "flow" } {
  source flow/load.tcl
  read_design $database
  set ::clock_tree_built 1
  if { [info exists ::env(COMPARE_REFERENCE_LIMIT)] } {
    namespace eval ::port_reference [list variable limit $::env(COMPARE_REFERENCE_LIMIT)]
  }
  read_constraints compare
  foreach clock [lsort [array names ::port_reference::chosen]] {
    puts "reference of $clock: $::port_reference::chosen($clock)"
  }
  set_parasitics
  foreach corner [dict keys $corner_process] {
    read_spef -corner $corner $parasitics
  }
  set_cmd_units -time ps
  set_case_analysis 0 [get_ports scan_en]
  foreach corner [dict keys $corner_process] {
    write_slacks $out/flow_${corner}_max.tsv $corner max
  }
  unset_case_analysis [get_ports scan_en]
  foreach corner [dict keys $corner_process] {
    write_slacks $out/flow_${corner}_min.tsv $corner min
  }
  exit 0
}

# Mode view
# One mode and one corner per session, as sign-off times them. The SPEF is
# read before the SDC, so that the port budgets are measured on extracted
# wires, and again after it, since the timer keeps the reduced load of a net
# once an arrival has been asked for.
if { [lindex $step 0] == "mode" } {
  lassign $step - mode sdc corner
  set ::env(FLOW_CORNERS) $corner
  source flow/load.tcl
  read_design $database
  set_parasitics
  read_spef $parasitics
  set ::clock_tree_built 1
  source $sdc
  puts "reference registers: [lsort [array names ::clock_arrival::chosen]]"
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
  read_spef $parasitics
  set_cmd_units -time ps
  write_slacks $out/mode_${mode}_${corner}.tsv $corner {max min}
  exit 0
}

# Comparison
# The rows are the ten worst endpoints of the flow view and the ten worst of
# sign-off's, each with its slack in every view.
proc read_slacks { file side } {
  if { ![file readable $file] } {
    error "missing $file"
  }
  set stream [open $file]
  set slacks [dict create]
  set count 0
  while { [gets $stream line] >= 0 } {
    if { ![regexp {^(max|min)\t(-?[0-9.]+)\t(\S+)\t(\S+)$} $line -> found slack end start] } {
      close $stream
      error "$file: cannot read line: $line"
    }
    if { $found == $side && (![dict exists $slacks $end] || $slack < [lindex [dict get $slacks $end] 0]) } {
      dict set slacks $end [list $slack $start]
      incr count
    }
  }
  close $stream
  if { $count == 0 } {
    error "$file holds no $side slack"
  }
  return $slacks
}

# Sign-off's figures, in ns, from its own record of each endpoint
proc read_signoff { file side } {
  if { ![file readable $file] } {
    error "missing $file"
  }
  set stream [open $file]
  set slacks [dict create]
  while { [gets $stream line] >= 0 } {
    if { ![string match "slack\t*" $line] } {
      continue
    }
    if { ![regexp {^slack\t(max|min)\t[^\t]+\t[01]\t(-?[0-9.]+)\t(\S+)\t(\S+)$} $line -> found slack end start] } {
      close $stream
      error "$file: cannot read line: $line"
    }
    set slack [expr { 1000.0 * $slack }]
    if { $found == $side && (![dict exists $slacks $end] || $slack < [lindex [dict get $slacks $end] 0]) } {
      dict set slacks $end [list $slack $start]
    }
  }
  close $stream
  if { [dict size $slacks] == 0 } {
    error "$file holds no $side slack"
  }
  return $slacks
}

proc worst { slacks count } {
  set ranked {}
  dict for {end entry} $slacks {
    lappend ranked [list [lindex $entry 0] $end]
  }
  return [lmap entry [lrange [lsort -real -index 0 $ranked] 0 [expr { $count - 1 }]] { lindex $entry 1 }]
}

proc slack_text { slacks end } {
  if { [dict exists $slacks $end] } {
    return [format %8.1f [lindex [dict get $slacks $end] 0]]
  }
  return [format %8s -]
}

if { $step == "compare" } {
  set tolerance $::env(COMPARE_TOLERANCE)
  set signoff_run $::env(COMPARE_SIGNOFF)
  set misses 0
  set rows 0
  foreach {mode sdc checks} $::env(COMPARE_MODES) {
    foreach check [split $checks ,] {
      set side [dict get {setup max hold min} $check]
      foreach {corner signoff_corner} $::env(COMPARE_CORNERS) {
        set flow [read_slacks $out/flow_${corner}_${side}.tsv $side]
        set own [read_slacks $::env(COMPARE_MODE_DIR)/mode_${mode}_${corner}.tsv $side]
        set signoff [read_signoff $signoff_run/timing/$mode/$signoff_corner/sta.tsv $side]
        set ends [lsort -unique [concat [worst $flow 10] [worst $signoff 10]]]
        set ordered {}
        foreach end $ends {
          set key [expr { [dict exists $signoff $end] ? [lindex [dict get $signoff $end] 0] : -1e9 }]
          lappend ordered [list $key $end]
        }
        puts "\n$mode $check, flow $corner against sign-off $signoff_corner (ps)"
        puts [format "%8s %8s %8s %8s  %s" flow mode signoff diff endpoint]
        foreach entry [lsort -real -index 0 $ordered] {
          set end [lindex $entry 1]
          set verdict ""
          if { [dict exists $flow $end] && [dict exists $signoff $end] } {
            set difference [expr { [lindex [dict get $flow $end] 0] - [lindex [dict get $signoff $end] 0] }]
            set difference_text [format %8.1f $difference]
            if { abs($difference) > $tolerance } {
              set verdict "  MISS"
            }
          } else {
            set difference_text [format %8s -]
            set verdict "  MISS untimed"
          }
          if { $verdict != "" } {
            incr misses
          }
          incr rows
          set start [lindex [dict get [expr { [dict exists $signoff $end] ? $signoff : $flow }] $end] 1]
          puts "[slack_text $flow $end] [slack_text $own $end] [slack_text $signoff $end] $difference_text  $end from $start$verdict"
        }
      }
    }
  }
  puts "\n$rows paths compared, $misses differ from sign-off by more than $tolerance ps or are timed in one view only"
  exit [expr { $misses > 0 || $rows == 0 }]
}

puts stderr "compare_timing: unknown step $step"
exit 1
