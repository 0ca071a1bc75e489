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
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set ring_edge [at_mean_arrival clk_ring]

# Rendered pixels in
set pix_inputs [get_ports {s_pix_tdata[*] s_pix_tvalid s_pix_tuser s_pix_tlast}]
set_input_delay {*}$core_edge -max $pix_budget $pix_inputs
set_input_delay {*}$core_edge -min 0 $pix_inputs
set_output_delay {*}$core_edge -max $pix_budget [get_ports s_pix_tready]
set_output_delay {*}$core_edge -min 0 [get_ports s_pix_tready]

# Warped pixels out
set warp_outputs [get_ports {m_warp_tdata[*] m_warp_tvalid m_warp_tuser m_warp_tlast}]
set_output_delay {*}$core_edge -max $warp_budget $warp_outputs
set_output_delay {*}$core_edge -min 0 $warp_outputs
set_input_delay {*}$core_edge -max $warp_budget [get_ports m_warp_tready]
set_input_delay {*}$core_edge -min 0 [get_ports m_warp_tready]

# History in
set hist_inputs [get_ports {s_hist_tdata[*] s_hist_tvalid s_hist_tuser s_hist_tlast}]
set_input_delay {*}$core_edge -max $hist_budget $hist_inputs
set_input_delay {*}$core_edge -min 0 $hist_inputs
set_output_delay {*}$core_edge -max $hist_budget [get_ports s_hist_tready]
set_output_delay {*}$core_edge -min 0 [get_ports s_hist_tready]

# History out
set mhist_outputs [get_ports {m_hist_tdata[*] m_hist_tvalid m_hist_tuser m_hist_tlast}]
set_output_delay {*}$core_edge -max $hist_budget $mhist_outputs
set_output_delay {*}$core_edge -min 0 $mhist_outputs
set_input_delay {*}$core_edge -max $hist_budget [get_ports m_hist_tready]
set_input_delay {*}$core_edge -min 0 [get_ports m_hist_tready]

# Register ring
set ring_budget [expr {$ring_period / 2}]
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set_input_delay {*}$ring_edge -max $ring_budget $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max $ring_budget $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# Scan chains
# Chains 0 to 14 hold clk_core flops and chain 15 the clk_ring flops.
set core_chain_ports {scan_en}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_chain_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set core_scan_budget [expr {$core_period / 2}]
set core_scan_inputs [get_ports $core_chain_ports -filter "direction == input"]
set core_scan_outputs [get_ports $core_chain_ports -filter "direction == output"]
set_input_delay {*}$core_edge -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$ring_edge -max $ring_budget [get_ports {scan_in[15]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_edge -max $ring_budget [get_ports {scan_out[15]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[15]}]

# Reset pins
# Both resets are asynchronous at the pins and feed only their own two-flop
# synchronizers, so they get a bound in place of a port budget and no hold
# check. The zero input delays only tie each pin to its own domain, so that
# check_setup counts the first synchronizer stage as constrained.
set reset_ports [get_ports {rst_core_n rst_ring_n}]
set_input_delay {*}$core_edge 0 [get_ports rst_core_n]
set_input_delay {*}$ring_edge 0 [get_ports rst_ring_n]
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
