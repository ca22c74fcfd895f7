name,figure,value
fsc_core,bench_mpx_per_s,37.795
fsc_core,cell_area_um2,1.09402e+06
fsc_core,core_area_um2,3.20739e+06
fsc_core,die_area_um2,3.20739e+06
fsc_core,excepted_endpoints,278
fsc_core,exceptions,28
fsc_core,hold_slack_ns,0.037019
fsc_core,max_delays_ns,37.5
fsc_core,period_ns,7.518
fsc_core,power_mw,118.242
fsc_core,setup_slack_ns,0.384361
fsc_core,synth_cells,60507
fsc_core,timed_endpoints,34181
fsc_core,wire_length_um,3.10352e+06
