# timewarp scan shift mode (ps, fF)

# Both clocks shift at 100 MHz, and every port has half the period.
set core_period 10000
set ring_period 10000
set pix_budget 5000
set warp_budget 5000
set hist_budget 5000
set scan_en_case 1
source [file join [file dirname [info script]] timewarp.tcl]
