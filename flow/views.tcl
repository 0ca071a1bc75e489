# Abstract, timing views and hand-off constraints of the routed block

set view $::env(VIEW)
set platform $::env(FLOW_PLATFORM)
set out $::env(VIEW_DIR)
file mkdir $out
source $platform/liberty_suppressions.tcl

# Abstract
if { $view == "abstract" } {
  source $platform/rules.tcl
  read_db $::env(VIEW_DB)
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]

  # Reserved M7 tracks
  # They are routing blockages in the database, deleted here so that the
  # abstract leaves them open for the SoC's routes.
  set reserved 0
  foreach obstruction [$block getObstructions] {
    if { [[[$obstruction getBBox] getTechLayer] getName] == "M7" } {
      odb::dbObstruction_destroy $obstruction
      incr reserved
    }
  }
  if { $reserved == 0 } {
    utl::error FLW 80 "no reserved M7 tracks found in $::env(VIEW_DB)"
  }
  puts "reserved M7 tracks opened: $reserved"

  foreach name {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $name] \
      [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }

  # M7 between the reserved tracks
  # One strip covers the three free tracks between two reserved ones, from
  # wire edge to wire edge. A strip edge then stands one minimum spacing
  # from the reserved wire, so an SoC wire on that track is legal.
  set m7 [$tech findLayer M7]
  set half_width [expr { [$m7 getWidth] / 2 }]
  set track_pitch [expr { round($m7_track_pitch * $dbu) }]
  set pitch [expr { round($m7_reserved_pitch * $dbu) }]
  set x [expr { round($m7_reserved_offset * $dbu) }]
  set strips 0
  while { $x + $track_pitch - $half_width < [$die xMax] } {
    set x_max [expr { min($x + $pitch - $track_pitch + $half_width, [$die xMax]) }]
    odb::dbObstruction_create $block $m7 [expr { $x + $track_pitch - $half_width }] [$die yMin] \
      $x_max [$die yMax]
    incr strips
    incr x $pitch
  }
  puts "M7 strips: $strips"

  # Obstructions are the exact shapes (bloat factor 0), since any bloat of
  # the block's own M7 wires would close a reserved track. The M8 and M9
  # mesh stays as drawn, with the M9 straps as the VDD and VSS pins.
  write_abstract_lef -bloat_factor 0 $out/timewarp.lef
  exit
}

# Libraries of one corner
# Only this corner's libraries are loaded, since with several corners the
# fast view gets the slow clock-to-output. The bank macro has only its
# typical view, which every corner reads.
set process [dict get {slow SS fast FF typical TT} $view]
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
  set libs [glob -nocomplain $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_${process}_nldm_*.lib*]
  if { [llength $libs] != 5 } {
    utl::error FLW 81 "expected five $vt $process libraries, found [llength $libs]"
  }
  foreach lib $libs {
    read_liberty $lib
  }
}
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${process}_nldm_*.lib*]
read_liberty $lib_dir/fakeram7_128x64.lib

read_db $::env(VIEW_DB)

# Every master with signal pins needs a timing view, or its instances would
# drop out of the model without a message.
set missing {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [info exists checked($name)] } {
    continue
  }
  set checked($name) 1
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {SIGNAL CLOCK} } {
      if { [get_lib_cells -quiet */$name] == "" } {
        lappend missing $name
      }
      break
    }
  }
}
if { [llength $missing] > 0 } {
  utl::error FLW 82 "no $process timing view for [join $missing {, }]"
}

read_spef $::env(VIEW_SPEF)

# Constraints
# Any warning from read_sdc stops the view, as in the flow's stages.
set ::clock_tree_built 1
set logs $out/logs
if { [info exists ::env(VIEW_LOGS)] } {
  set logs $::env(VIEW_LOGS)
}
file mkdir $logs
set mode ""
set report $logs/${view}_sdc.rpt
if { [info exists ::env(VIEW_MODE)] } {
  set mode $::env(VIEW_MODE)
  set report $logs/${mode}_${view}_sdc.rpt
}
utl::teeFileBegin $report
read_sdc $::env(VIEW_SDC)
utl::teeFileEnd
set stream [open $report]
set messages [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) STA-\d+\].*$} [read $stream]]
close $stream
if { [llength $messages] > 0 } {
  utl::error FLW 83 "constraints: [llength $messages] warnings\n[join $messages \n]"
}

# Hand-off constraints
# The mode's constraints are written back in a form that does not need the
# sign-off tool's SDC script, which resolves the reference edges. Each port
# delay that counts from a reference pin becomes a plain number at its
# clock, with the pin's clock arrival at this corner, late for -max and
# early for -min, as OpenSTA takes it for inputs and outputs alike. The SoC
# applies its own OCV and uncertainty, so those lines are dropped, but the
# bank macro keeps its extra derate.
if { $mode != "" } {
  set written $logs/${mode}_${view}_written.sdc
  write_sdc -digits 3 $written
  set stream [open $written]
  set lines [split [string trimright [read $stream]] \n]
  close $stream

  set delay_pattern {^(set_input_delay|set_output_delay) ([-0-9.]+) (-clock \[get_clocks \{[^\}]+\}\])(?: -(max|min))? -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports \{[^\}]+\}\])$}
  set body {}
  set resolved 0
  set dropped {}
  foreach line $lines {
    if { [string match "#*" $line] } {
      continue
    }
    if { [regexp {^set_clock_uncertainty } $line]
         || ([regexp {^set_timing_derate } $line] && ![string match "*get_lib_cells*" $line]) } {
      lappend dropped "#   $line"
      continue
    }
    if { [string match "*-reference_pin*" $line] } {
      if { ![regexp $delay_pattern $line -> command delay clock side pin ports] } {
        utl::error FLW 88 "unexpected reference pin in: $line"
      }
      regexp {\{([^\}]+)\}} $clock -> clock_name
      set reference($clock_name) $pin
      # A delay given without -max or -min stands for both.
      set sides $side
      if { $side == "" } {
        set sides {max min}
      }
      foreach side $sides {
        set arrival [get_property [sta::find_pin $pin] arrival_${side}_rise]
        set reference($clock_name,$side) $arrival
        if { $command == "set_input_delay" } {
          set resolved_delay [expr { $delay + $arrival }]
        } else {
          set resolved_delay [expr { $delay - $arrival }]
        }
        lappend body [format "%s %.3f %s -%s -add_delay %s" $command $resolved_delay $clock $side $ports]
        incr resolved
      }
      continue
    }
    lappend body $line
  }
  if { $resolved == 0 } {
    utl::error FLW 89 "no port delay with a reference pin in $::env(VIEW_SDC)"
  }
  puts "port delays resolved: $resolved, uncertainty and derate lines dropped: [llength $dropped]"

  set corner_name [dict get {slow SS fast FF typical TT} $view]
  set header [list \
    "# timewarp hand-off constraints, mode $mode, corner $corner_name (ps, fF)" \
    "#" \
    "# Generated by flow/views.tcl (make handoff) from the routed database and" \
    "# $::env(VIEW_SDC), with the clock tree built and propagated. It holds" \
    "# the clocks, case analysis, the port driver and load, every port budget," \
    "# the timing exceptions and the bank macro's derate." \
    "#" \
    "# The port budgets count from the clock arrival at one register near the" \
    "# mean of the tree. Here they are plain numbers at the clock, right at $corner_name" \
    "# only. Each input delay is the budget plus that arrival, and each output" \
    "# delay the budget minus it." \
    "#" \
    "# Reference arrivals at $corner_name (ps):" ]
  foreach clock_name [lsort [array names reference -regexp {^[^,]+$}]] {
    lappend header [format "#   %s late %.1f early %.1f at %s" $clock_name \
      $reference($clock_name,max) $reference($clock_name,min) $reference($clock_name)]
  }
  lappend header \
    "#" \
    "# The SoC adds its own OCV derates and clock uncertainty, so these lines of" \
    "# the block's constraints are left out:" \
    {*}$dropped \
    ""
  set stream [open $out/timewarp_${mode}_${view}.sdc w]
  puts $stream [join [concat $header $body] \n]
  close $stream
  exit
}

# Port drivers
# write_timing_model counts the clock ports' driving cell into every arc
# (10 to 20 ps here), so the constraints' port driver is taken off every
# input. Neither set_input_transition nor set_drive clears a driving cell in
# this OpenSTA, so each input gets a null cell through the command that
# set_driving_cell calls.
foreach port [all_inputs] {
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach clock {clk_core clk_ring} {
  set slew [get_property [get_ports $clock] slew_max_rise]
  if { $slew != 0 } {
    utl::error FLW 84 "$clock still has a port driver ($slew ps slew)"
  }
}

# The model leaves out the constraints' derates and clock uncertainty, which
# the SoC's own analysis applies.
write_timing_model -library_name timewarp_$view -cell_name timewarp $out/timewarp_$view.lib

# Supply pins and cell area
# The writer lists the supply ports as plain input pins and leaves the cell
# area without its semicolon, which stricter readers refuse. Both are put
# right here, with the supply level of the corner's libraries.
set lib $out/timewarp_$view.lib
set stream [open $lib]
set text [read $stream]
close $stream
if { ![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage] } {
  utl::error FLW 85 "no nominal voltage in $lib"
}
set voltage_maps ""
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if { $type ni {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  if { $type == "POWER" } {
    append voltage_maps "  voltage_map ($name, $voltage);\n"
    set pg_type primary_power
  } else {
    append voltage_maps "  voltage_map ($name, 0.0);\n"
    set pg_type primary_ground
  }
  set pg_pin "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $pg_type;\n      direction : inout;\n    }"
  if { [regsub "pin\\(\"$name\"\\) \\{\[^{}\]*\\}" $text $pg_pin text] != 1 } {
    utl::error FLW 86 "no pin $name in $lib"
  }
}
regsub {\n(\s*nom_voltage[^\n]*\n)} $text "\n\\1$voltage_maps" text
if { [regsub {(\n\s*area : [0-9.]+) *\n} $text "\\1;\n" text] != 1 } {
  utl::error FLW 87 "no cell area in $lib"
}

# Macro note
set macro_note "/* Paths through the bank macros (fakeram7_128x64) rest on their typical-only\n   Liberty view at every corner, so the figures of those arcs are estimates. */\n"
set text "$macro_note$text"
set stream [open $lib w]
puts -nonewline $stream $text
close $stream
