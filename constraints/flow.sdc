# timewarp constraints for the implementation flow (ps, fF)

# Functional clocks and budgets with scan_en left free, so that timing
# repair also sees the shift paths. Sign-off reads func.sdc and shift.sdc.
set core_period 1000
set ring_period 10000
set pix_budget 400
set warp_budget 450
set hist_budget 550
set scan_en_case ""
source [file join [file dirname [info script]] timewarp.tcl]
