name,figure,value
timewarp,bench_sideways_pixels_per_clock,1.8408
timewarp,bench_sustained_pixels_per_clock,1.8532
timewarp,cell_area_um2,15341.4
timewarp,core_area_um2,35112.7
timewarp,die_area_um2,36785.3
timewarp,excepted_endpoints,1268
timewarp,exceptions,7
timewarp,hold_slack_ns,0.006375
timewarp,max_delays_ns,1
timewarp,period_ns,1
timewarp,power_mw,112.153
timewarp,setup_slack_ns,-0.073582
timewarp,synth_cells,94903
timewarp,timed_endpoints,68048
timewarp,wire_length_um,723203
timewarp_eco,bench_sustained_pixels_per_clock,1.8346
timewarp_eco,cell_area_um2,14205.7
timewarp_eco,core_area_um2,35112.7
timewarp_eco,die_area_um2,36785.3
timewarp_eco,excepted_endpoints,1268
timewarp_eco,exceptions,7
timewarp_eco,hold_slack_ns,0.010335
timewarp_eco,max_delays_ns,1
timewarp_eco,period_ns,1
timewarp_eco,power_mw,108.854
timewarp_eco,setup_slack_ns,0.006704
timewarp_eco,synth_cells,87893
timewarp_eco,timed_endpoints,63408
timewarp_eco,wire_length_um,670441
timewarp_metal,bench_sustained_pixels_per_clock,1.8346
timewarp_metal,cell_area_um2,14352.8
timewarp_metal,core_area_um2,35112.7
timewarp_metal,die_area_um2,36785.3
timewarp_metal,excepted_endpoints,1268
timewarp_metal,exceptions,7
timewarp_metal,hold_slack_ns,0.010308
timewarp_metal,max_delays_ns,1
timewarp_metal,period_ns,1
timewarp_metal,power_mw,108.861
timewarp_metal,setup_slack_ns,0.006749
timewarp_metal,synth_cells,87886
timewarp_metal,timed_endpoints,63408
timewarp_metal,wire_length_um,672899
timewarp_spares,bench_sustained_pixels_per_clock,1.8346
timewarp_spares,cell_area_um2,14352.8
timewarp_spares,core_area_um2,35112.7
timewarp_spares,die_area_um2,36785.3
timewarp_spares,excepted_endpoints,1268
timewarp_spares,exceptions,7
timewarp_spares,hold_slack_ns,0.010308
timewarp_spares,max_delays_ns,1
timewarp_spares,period_ns,1
timewarp_spares,power_mw,108.861
timewarp_spares,setup_slack_ns,0.006749
timewarp_spares,synth_cells,87881
timewarp_spares,timed_endpoints,63408
timewarp_spares,wire_length_um,672900
