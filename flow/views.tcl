# Abstract and timing views of the routed block for chip integration

set view $::env(VIEW)
set platform $::env(FLOW_PLATFORM)
set out $::env(VIEW_DIR)
file mkdir $out
source $platform/liberty_suppressions.tcl

# Abstract
if { $view == "abstract" } {
  read_db $::env(VIEW_DB)
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]

  # The reserved M7 tracks are routing blockages in the database. They are
  # deleted here so that the abstract leaves them open for the SoC's routes.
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

  # Obstructions are the exact shapes (bloat factor 0) because a free M7
  # track is only one track wide between the block's own wires, so any bloat
  # closes it, and -bloat_occupied_layers would cover the whole of M7. M1 to
  # M6 are covered whole, since the SoC routes nothing there, and the M8/M9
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
file mkdir $out/logs
set report $out/logs/${view}_sdc.rpt
utl::teeFileBegin $report
read_sdc $::env(VIEW_SDC)
utl::teeFileEnd
set stream [open $report]
set messages [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) STA-\d+\].*$} [read $stream]]
close $stream
if { [llength $messages] > 0 } {
  utl::error FLW 83 "constraints: [llength $messages] warnings\n[join $messages \n]"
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
set stream [open $lib w]
puts -nonewline $stream $text
close $stream
