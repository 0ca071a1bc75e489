# Register and bank macro clock arrivals of the final layout at one corner

set platform $::env(FLOW_PLATFORM)
set corner $::env(CLOCK_CORNER)
set database $::env(CLOCK_ODB)
set parasitics $::env(CLOCK_SPEF)
set constraints $::env(CLOCK_SDC)
set report_file $::env(CLOCK_CORNERS_REPORT)
if { $corner ni {SS TT FF} } {
  utl::error FLW 120 "unknown corner $corner, expected SS, TT or FF"
}
foreach file [list $database $parasitics $constraints] {
  if { ![file readable $file] } {
    utl::error FLW 121 "cannot read $file"
  }
}
file mkdir [file dirname $report_file]
set_thread_count $::env(NUM_CORES)
source $platform/liberty_suppressions.tcl

# Libraries of the corner
# Only one corner is loaded, because OpenSTA mixes the clock latencies of
# several corners in one session. The macro has its typical view only, so it
# is read at every corner.
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
  set libs [glob -nocomplain $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_${corner}_nldm_*.lib*]
  if { [llength $libs] != 5 } {
    utl::error FLW 122 "expected five $vt $corner libraries, found [llength $libs]"
  }
  foreach lib $libs {
    read_liberty $lib
  }
}
set libs [glob -nocomplain $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*]
if { [llength $libs] != 1 } {
  utl::error FLW 123 "expected one RVT $corner buffer library, found [llength $libs]"
}
read_liberty $libs
set macro_lib $lib_dir/fakeram7_128x64.lib
if { ![file readable $macro_lib] } {
  utl::error FLW 121 "cannot read $macro_lib"
}
read_liberty $macro_lib

# Design, parasitics and functional constraints
read_db $database
read_spef $parasitics
set ::clock_tree_built 1
read_sdc $constraints
sta::find_timing

# Arrival statistics
# Arrivals are in ps, the time unit of the ASAP7 Liberty. A pin that the
# clock never reaches reads as an infinite arrival.
proc arrivals { pins property } {
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin $property]
    if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
      utl::error FLW 124 "no $property at [get_full_name $pin]"
    }
    lappend values $arrival
  }
  return $values
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# Bank macro clock pins
set macro_pins [get_pins */u_ram/clk]
if { [llength $macro_pins] != 16 } {
  utl::error FLW 125 "expected 16 bank macro clock pins, found [llength $macro_pins]"
}
set macro_names {}
foreach pin $macro_pins {
  lappend macro_names [get_full_name $pin]
}

# Register clock pins
# all_registers also returns the macro clock pins, which are left out here and
# reported on their own.
set report [open $report_file w]
foreach clock {clk_core clk_ring} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if { [get_full_name $pin] in $macro_names } {
      lappend macro_clocks($clock) $pin
    } else {
      lappend pins $pin
    }
  }
  if { [llength $pins] == 0 } {
    utl::error FLW 126 "no register clock pins on $clock at $corner"
  }

  # The earliest arrival is the early one, with its derate, while the mean and
  # the latest come from the late arrivals.
  set early [arrivals $pins arrival_min_rise]
  set late [arrivals $pins arrival_max_rise]
  set register_mean($clock) [mean $late]
  puts $report [format "%s %s registers %d earliest_ps %.1f mean_ps %.1f latest_ps %.1f" \
    $corner $clock [llength $pins] [tcl::mathfunc::min {*}$early] $register_mean($clock) \
    [tcl::mathfunc::max {*}$late]]
}

# Macro offset
if { ![info exists macro_clocks(clk_core)] || [llength $macro_clocks(clk_core)] != 16 } {
  utl::error FLW 127 "the bank macro clock pins are not all clocked by clk_core"
}
set late [arrivals $macro_pins arrival_max_rise]
set macro_mean [mean $late]
puts $report [format "%s clk_core macros %d earliest_ps %.1f mean_ps %.1f latest_ps %.1f offset_ps %.1f" \
  $corner [llength $macro_pins] [tcl::mathfunc::min {*}$late] $macro_mean [tcl::mathfunc::max {*}$late] \
  [expr { $register_mean(clk_core) - $macro_mean }]]
close $report
