# Constraints of timewarp shared by every mode, in ps and fF. The mode file
# sets the periods, the port budgets and scan_en_case before sourcing this.

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# A new create_clock is ideal again, so a second read after the tree must
# propagate the clocks before any port delay is measured from them.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The bank macro has only a typical Liberty view, so its delays and checks
# are derated twice as much as the cells.
set bank_macro [get_lib_cells */fakeram7_128x64]
set_timing_derate -early 0.90 -cell_delay $bank_macro
set_timing_derate -late 1.10 -cell_delay $bank_macro
set_timing_derate -early 1.10 -cell_check $bank_macro
set_timing_derate -late 1.10 -cell_check $bank_macro

# Scan enable
# Each sign-off mode holds scan_en at its own value. The flow reads the
# variant with scan_en free, so that repair sees shift and capture paths.
if {$scan_en_case ne ""} {
  set_case_analysis $scan_en_case [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Reference edges
# Before the tree these are plain -clock options. After it they name the
# register nearest the mean arrival, so port budgets count from there.
# A session with one corner, as every sign-off session is, takes the
# register from at_mean_arrival. A session with the slow and the fast
# corner loaded, as the flow's stages are, counts from the register that a
# one-corner session picks at each corner; see port_reference below.
source /opt/signoff/sdc.tcl

namespace eval ::port_reference {
  # Largest D difference allowed at the corner that a shift does not meet,
  # in seconds: the tolerance of the flow's timing comparison. A session
  # may set a tighter one before it reads the constraints.
  variable limit
  if { ![info exists limit] } {
    set limit 2e-12
  }

  # Rising clock arrival of a register's clock pin, late (max) or early
  # (min), in seconds: {corner seconds}
  proc arrivals { pin clock side } {
    set found {}
    dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] {
      lassign $key name corner edge
      if { $name eq $clock && $edge eq "rise" } {
        dict set found $corner $time
      }
    }
    return $found
  }

  # Reference of one clock in a session with two corners
  # At corner c sign-off counts a port budget from p_c, the register that
  # at_mean_arrival picks when only c is loaded. OpenSTA keeps one reference
  # pin for each port and clock edge at every corner, counts a -max delay
  # from the pin's late arrival R and a -min delay from its early arrival,
  # and gives no reconvergence credit; a second -add_delay with another pin
  # only overwrites the first. So one register q and a shift s stand for
  # both: R_c(q) + s. With D = R_slow - R_fast, the shift met at the slow
  # corner leaves D(p) - D(q) at the fast one, p standing for both
  # targets. q is the register whose late and early D lie nearest to the
  # targets', the late shift meets the slow corner (where setup binds) and
  # the early shift the fast corner (where hold binds). Setup at the fast
  # corner and hold at the slow one are then off by the D difference, which
  # stops the session if over the limit below.
  proc entries { clock } {
    variable chosen
    variable limit
    lassign [::clock_arrival::measure $clock] name pins means
    if { ![dict size $means] } {
      return [list single [list -clock $name]]
    }
    set corners [lsort [dict keys $means]]
    if { $corners ne {fast slow} } {
      error "port_reference: expected the corners slow and fast, found $corners"
    }
    # The ranking of at_mean_arrival, one corner at a time
    set ranked [dict create slow {} fast {}]
    set times {}
    dict for {pin corner_times} $pins {
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if { ![dict exists $rising $name] } {
        continue
      }
      set label [sta::get_full_name $pin]
      foreach corner $corners {
        set off [expr { abs([dict get $rising $name $corner] - [dict get $means $corner]) }]
        dict lappend ranked $corner [list $off $label]
      }
      foreach side {max min} {
        set arrival [arrivals $pin $name $side]
        foreach corner $corners {
          if { ![dict exists $arrival $corner] } {
            error "port_reference: $label has no $side arrival at the $corner corner"
          }
          dict set times $label $side $corner [dict get $arrival $corner]
        }
      }
      set pin_of($label) $pin
    }
    if { ![dict size $times] } {
      error "port_reference: $name reaches every register inverted"
    }
    foreach corner $corners {
      set nearest($corner) [lindex [lsort -real -index 0 [lsort -index 1 [dict get $ranked $corner]]] 0 1]
    }
    foreach side {max min} {
      set target($side) [expr { [dict get $times $nearest(slow) $side slow] - [dict get $times $nearest(fast) $side fast] }]
    }
    set best ""
    foreach label [lsort [dict keys $times]] {
      set off 0.0
      foreach side {max min} {
        set d [expr { [dict get $times $label $side slow] - [dict get $times $label $side fast] }]
        set off [expr { max($off, abs($d - $target($side))) }]
      }
      if { $best eq "" || $off < $best } {
        set best $off
        set register $label
      }
    }
    if { $best > $limit } {
      error [format "port_reference: no %s register within %.2f ps of the difference between the corners' references (nearest %.2f ps)" \
        $name [expr { $limit * 1e12 }] [expr { $best * 1e12 }]]
    }
    set late_shift [expr { [dict get $times $nearest(slow) max slow] - [dict get $times $register max slow] }]
    set early_shift [expr { [dict get $times $nearest(fast) min fast] - [dict get $times $register min fast] }]
    set chosen($name) [dict create register $register late_shift $late_shift early_shift $early_shift \
      residual $best slow $nearest(slow) fast $nearest(fast)]
    return [list shifted clock $name pin $pin_of($register) late $late_shift early $early_shift]
  }

  # Sets one port budget: command is set_input_delay or set_output_delay,
  # side max, min or both, and edge what port_edge returned.
  proc budget { edge command side delay ports } {
    if { [lindex $edge 0] eq "single" } {
      if { $side eq "both" } {
        $command {*}[lindex $edge 1] $delay $ports
      } else {
        $command {*}[lindex $edge 1] -$side $delay $ports
      }
      return
    }
    if { $side eq "both" } {
      budget $edge $command max $delay $ports
      budget $edge $command min $delay $ports
      return
    }
    set words [lrange $edge 1 end]
    # A -max delay counts from the late arrival, a -min delay from the
    # early one; an input adds the shift and an output's requirement moves
    # by it, so an output delay takes it off.
    set shift [sta::time_sta_ui [dict get $words [dict get {max late min early} $side]]]
    set value [expr { $command eq "set_input_delay" ? $delay + $shift : $delay - $shift }]
    $command -clock [dict get $words clock] -reference_pin [dict get $words pin] -$side [format %.4f $value] $ports
  }
}

proc port_edge { clock } {
  if { [llength [get_scenes]] > 1 && [info exists ::clock_tree_built] && $::clock_tree_built } {
    return [::port_reference::entries $clock]
  }
  return [list single [at_mean_arrival $clock]]
}
set core_edge [port_edge clk_core]
set ring_edge [port_edge clk_ring]

# Rendered pixels in
set pix_inputs [get_ports {s_pix_tdata[*] s_pix_tvalid s_pix_tuser s_pix_tlast}]
::port_reference::budget $core_edge set_input_delay max $pix_budget $pix_inputs
::port_reference::budget $core_edge set_input_delay min 0 $pix_inputs
::port_reference::budget $core_edge set_output_delay max $pix_budget [get_ports s_pix_tready]
::port_reference::budget $core_edge set_output_delay min 0 [get_ports s_pix_tready]

# Warped pixels out
set warp_outputs [get_ports {m_warp_tdata[*] m_warp_tvalid m_warp_tuser m_warp_tlast}]
::port_reference::budget $core_edge set_output_delay max $warp_budget $warp_outputs
::port_reference::budget $core_edge set_output_delay min 0 $warp_outputs
::port_reference::budget $core_edge set_input_delay max $warp_budget [get_ports m_warp_tready]
::port_reference::budget $core_edge set_input_delay min 0 [get_ports m_warp_tready]

# History in
set hist_inputs [get_ports {s_hist_tdata[*] s_hist_tvalid s_hist_tuser s_hist_tlast}]
::port_reference::budget $core_edge set_input_delay max $hist_budget $hist_inputs
::port_reference::budget $core_edge set_input_delay min 0 $hist_inputs
::port_reference::budget $core_edge set_output_delay max $hist_budget [get_ports s_hist_tready]
::port_reference::budget $core_edge set_output_delay min 0 [get_ports s_hist_tready]

# History out
set mhist_outputs [get_ports {m_hist_tdata[*] m_hist_tvalid m_hist_tuser m_hist_tlast}]
::port_reference::budget $core_edge set_output_delay max $hist_budget $mhist_outputs
::port_reference::budget $core_edge set_output_delay min 0 $mhist_outputs
::port_reference::budget $core_edge set_input_delay max $hist_budget [get_ports m_hist_tready]
::port_reference::budget $core_edge set_input_delay min 0 [get_ports m_hist_tready]

# Register ring
set ring_budget [expr {$ring_period / 2}]
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
::port_reference::budget $ring_edge set_input_delay max $ring_budget $ring_inputs
::port_reference::budget $ring_edge set_input_delay min 0 $ring_inputs
::port_reference::budget $ring_edge set_output_delay max $ring_budget $ring_outputs
::port_reference::budget $ring_edge set_output_delay min 0 $ring_outputs

# Scan chains
# Chains 0 to 14 hold clk_core flops and chain 15 the clk_ring flops.
set core_chain_ports {scan_en}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_chain_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set core_scan_budget [expr {$core_period / 2}]
set core_scan_inputs [get_ports $core_chain_ports -filter "direction == input"]
set core_scan_outputs [get_ports $core_chain_ports -filter "direction == output"]
::port_reference::budget $core_edge set_input_delay max $core_scan_budget $core_scan_inputs
::port_reference::budget $core_edge set_input_delay min 0 $core_scan_inputs
::port_reference::budget $core_edge set_output_delay max $core_scan_budget $core_scan_outputs
::port_reference::budget $core_edge set_output_delay min 0 $core_scan_outputs
::port_reference::budget $ring_edge set_input_delay max $ring_budget [get_ports {scan_in[15]}]
::port_reference::budget $ring_edge set_input_delay min 0 [get_ports {scan_in[15]}]
::port_reference::budget $ring_edge set_output_delay max $ring_budget [get_ports {scan_out[15]}]
::port_reference::budget $ring_edge set_output_delay min 0 [get_ports {scan_out[15]}]

# Reset pins
# Both resets are asynchronous at the pins and feed only their own two-flop
# synchronizers, so they get a bound in place of a port budget and no hold
# check. The zero input delays only tie each pin to its own domain, so that
# check_setup counts the first synchronizer stage as constrained.
set reset_ports [get_ports {rst_core_n rst_ring_n}]
::port_reference::budget $core_edge set_input_delay both 0 [get_ports rst_core_n]
::port_reference::budget $ring_edge set_input_delay both 0 [get_ports rst_ring_n]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Clock-domain crossings
# The clocks are asynchronous. Each path from clk_ring to clk_core ends on a
# synchronizer's first stage or on a word (descriptor, committed set) that a
# synchronized pointer or toggle qualifies. It is held to one core period
# without latency, well inside the two cycles before the word is used.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# The return paths (read pointer, acknowledges, status word, reset flush) are
# built the same way and get the same bound.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
