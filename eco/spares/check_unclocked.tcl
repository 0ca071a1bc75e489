# check_setup on the final layout in one mode, with the spare registers'
# tied clock pins as the only unclocked pins allowed

source flow/load.tcl
source $platform/rules.tcl
read_design $::env(UNCLOCKED_DB)
set block [ord::get_db_block]
set mode $::env(UNCLOCKED_MODE)
set report $::env(UNCLOCKED_REPORT)
# No parasitics are needed to find unclocked pins.
proc load_parasitics { stage } {
}
set ::clock_tree_built 1
set ::env(FLOW_SDC) $::env(UNCLOCKED_SDC)
read_constraints unclocked_$mode

# Spare register clock pins: SDFH clock pins on nets that only tie cells
# drive, on cells named spare_*
set spare_pins {}
foreach inst [$block getInsts] {
  if { ![string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set tied 0
  if { $net != "NULL" } {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
        set tied 1
      }
    }
  }
  if { $tied } {
    lappend spare_pins [$inst getName]/CLK
  }
}

set output $build/check_setup_$mode.txt
sta::redirect_file_begin $output
check_setup -verbose
sta::redirect_file_end
set stream [open $output]
set lines [split [read $stream] \n]
close $stream

# Every warning heads a list of pins or cells, one a line, indented.
set unclocked {}
set other {}
set section {}
foreach line $lines {
  if { [string trim $line] eq "" } {
    continue
  }
  if { [regexp {^Warning: There (is|are) (\d+) unclocked register/latch pins?\.} $line -> verb count] } {
    set section unclocked
  } elseif { [regexp {^Warning:} $line] } {
    set section other
    lappend other $line
  } elseif { [regexp {^\s+(\S+)$} $line -> name] && $section eq "unclocked" } {
    lappend unclocked $name
  } elseif { $section eq "other" } {
    lappend other $line
  } else {
    utl::error ECO 50 "unread line of check_setup: $line"
  }
}

set not_spare {}
foreach name $unclocked {
  if { [lsearch -exact $spare_pins [string map {\\ {}} $name]] < 0 && [lsearch -exact $spare_pins $name] < 0 } {
    lappend not_spare $name
  }
}
set stream [open $report w]
puts $stream "mode $mode"
puts $stream "spare_register_clock_pins [llength $spare_pins]"
puts $stream "unclocked_pins [llength $unclocked]"
puts $stream "unclocked_pins_not_spare [llength $not_spare] [lrange $not_spare 0 9]"
puts $stream "other_warning_lines [llength $other]"
foreach line [lrange $other 0 9] {
  puts $stream "  $line"
}
if { [llength $not_spare] == 0 && [llength $other] == 0 && [llength $unclocked] == [llength $spare_pins] } {
  puts $stream "UNCLOCKED PASS"
} else {
  puts $stream "UNCLOCKED FAIL"
}
close $stream
puts [read_report $report]
