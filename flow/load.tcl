# Libraries, design and constraints, read at the start of every stage

set platform $::env(FLOW_PLATFORM)
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(NUM_CORES)
source $platform/liberty_suppressions.tcl

# Corners
# Cells come in LVT and SLVT. The RVT buffers are read only because the port
# driver in the constraints is BUFx4_ASAP7_75t_R, and they stay dont_use.
# The macro has one typical view. A second corner reading the same library
# name is ignored (STA-1140), so the fast corner gets a renamed copy.
# The clock gates' CLK to GCLK arc holds only when ENA or SE is high, and
# OpenSTA then passes no clock edge through a gate whose SE is held at 1, as
# in shift mode. The sequential libraries are read from copies without that
# condition, as sign-off reads them.
set lib_dir $platform/lib/NLDM
set stream [open $lib_dir/fakeram7_128x64.lib]
set typical [read $stream]
close $stream
set macro_lib(slow) $lib_dir/fakeram7_128x64.lib
set macro_lib(fast) $build/fakeram7_128x64_fast.lib
set stream [open $macro_lib(fast) w]
puts -nonewline $stream [regsub {library\s*\(\s*fakeram7_128x64\s*\)} $typical {library(fakeram7_128x64_fast)}]
close $stream
# A session may load one corner (FLOW_CORNERS), as sign-off does. With both
# loaded, the constraints count each port budget from the register that
# sign-off picks at each corner (constraints/timewarp.tcl, port_reference).
set corner_process {slow SS fast FF}
if { [info exists ::env(FLOW_CORNERS)] } {
  set corner_process [dict filter $corner_process key {*}$::env(FLOW_CORNERS)]
}
define_corners {*}[dict keys $corner_process]
foreach {corner process} $corner_process {
  foreach vt {LVT SLVT} {
    set libs [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_${process}_nldm_*.lib*]
    if { [llength $libs] != 5 } {
      utl::error FLW 1 "expected five $vt $process libraries, found [llength $libs]"
    }
    foreach lib $libs {
      if { [string match *_SEQ_* $lib] } {
        set stream [open $lib]
        set text [read $stream]
        close $stream
        set ungated [regsub -all {(timing_type : combinational_fall;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} $text {\1} text]
        if { $ungated != 10 } {
          utl::error FLW 6 "expected ten clock gate conditions in $lib, found $ungated"
        }
        # Sessions that share a build folder run side by side, so the copy
        # is written under a name of its own and renamed into place.
        set lib $build/[file tail $lib]
        set partial $lib.[pid]
        set stream [open $partial w]
        puts -nonewline $stream $text
        close $stream
        file rename -force $partial $lib
      }
      read_liberty -corner $corner $lib
    }
  }
  read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${process}_nldm_*.lib*]
  read_liberty -corner $corner $macro_lib($corner)
}

# Physical views
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [glob $platform/lef/asap7sc7p5t_28_{L,SL,R}_1x_*.lef]
set macro_lef $platform/lef/fakeram7_128x64.lef
proc read_design { netlist_or_db } {
  global tech_lef cell_lefs macro_lef
  if { [file extension $netlist_or_db] == ".odb" } {
    read_db $netlist_or_db
  } else {
    read_lef $tech_lef
    foreach lef $cell_lefs {
      read_lef $lef
    }
    read_lef $macro_lef
    read_verilog $netlist_or_db
    link_design timewarp
  }
}

# Parasitics
# The kit gives M8 and M9 no resistance, which stops the power grid analysis.
proc set_parasitics { } {
  global platform
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R}

# Wires under the port budgets
# Once the tree is built, the SDC counts each port budget from the register
# nearest the mean clock arrival, and that choice follows the wires that the
# timer holds when the SDC is read. So a routed block is extracted first, as
# sign-off does, and a placed one is estimated unless the stage already has.
proc load_parasitics { stage } {
  global platform build corner_process
  set block [ord::get_db_block]
  set routed 0
  foreach net [$block getNets] {
    if { [$net getSigType] == "SIGNAL" && [$net getWire] != "NULL" } {
      set routed 1
      break
    }
  }
  if { $routed } {
    set_parasitics
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef $build/${stage}_sdc.spef
    write_spef $spef
    foreach corner [dict keys $corner_process] {
      read_spef -corner $corner $spef
    }
    file delete $spef
    return
  }
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] } {
    utl::error FLW 5 "cannot read report_parasitic_annotation:\n$annotation"
  }
  if { $unannotated > [llength [$block getNets]] / 2 } {
    set_parasitics
    estimate_parasitics -placement
  }
}

# Constraints
# Every warning from read_sdc stops the stage, so that a constraint which
# matches nothing never passes silently. The report keeps the tool's lines.
proc read_constraints { stage } {
  global reports
  if { [info exists ::clock_tree_built] && $::clock_tree_built } {
    load_parasitics $stage
  }
  set report $reports/${stage}_sdc.rpt
  utl::teeFileBegin $report
  read_sdc $::env(FLOW_SDC)
  utl::teeFileEnd
  set messages [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) STA-\d+\].*$} [read_report $report]]
  if { [llength $messages] > 0 } {
    utl::error FLW 2 "constraints: [llength $messages] warnings, see $report:\n[join $messages \n]"
  }
}

proc read_report { report } {
  if { ![file exists $report] } {
    utl::error FLW 3 "missing report $report"
  }
  set stream [open $report]
  set text [read $stream]
  close $stream
  return $text
}

# Padding of cells with five or more signal pins
proc pad_cells { } {
  global padded_masters padding_sites
  set db [ord::get_db]
  set loaded {}
  foreach name $padded_masters {
    if { [$db findMaster $name] != "NULL" } {
      lappend loaded $name
    }
  }
  set_placement_padding -masters $loaded -left $padding_sites -right $padding_sites
  return [llength $loaded]
}

# Supplies
# Every supply pin must sit on VDD or VSS. On a legal placement each net must
# also reach every instance from its block pins without a floating piece;
# before legalization cells sit off the rails, so that part waits.
proc check_supplies { {legal 1} } {
  global_connect
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
        puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        incr unconnected
      }
    }
  }
  if { $unconnected > 0 } {
    utl::error FLW 4 "$unconnected supply pins are unconnected"
  }
  if { $legal } {
    check_power_grid -net VDD
    check_power_grid -net VSS
  }
}

# Standard cells, their area and their SLVT share
proc count_cells { } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] } {
      incr cells
      set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
      if { [string match *_ASAP7_75t_SL [$master getName]] } {
        incr slvt
      }
    }
  }
  return [list $cells $slvt $area]
}
