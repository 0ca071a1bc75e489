# timewarp functional mode (ps, fF)

set core_period 1000
set ring_period 10000
set pix_budget 400
set warp_budget 450
set hist_budget 550
set scan_en_case 0
source [file join [file dirname [info script]] timewarp.tcl]
