name,figure,value
fsc3_chip,bench_mpx_per_s,56.176
fsc3_chip,bench_workload_end_ns,259348
fsc3_chip,bench_workload_start_ns,6211
fsc3_chip,cell_area_um2,215.914
fsc3_chip,core_area_um2,3.85234e+06
fsc3_chip,die_area_um2,7.67376e+06
fsc3_chip,excepted_endpoints,18
fsc3_chip,exceptions,9
fsc3_chip,hold_slack_ns,0.066254
fsc3_chip,max_delays_ns,9.5
fsc3_chip,period_ns,7.518
fsc3_chip,power_mw,140.099
fsc3_chip,setup_slack_ns,0.761039
fsc3_chip,synth_cells,55
fsc3_chip,timed_endpoints,98
fsc3_chip,wire_length_um,49284.1
fsc3_core,bench_mpx_per_s,56.176
fsc3_core,bench_workload_end_ns,259348
fsc3_core,bench_workload_start_ns,6211
fsc3_core,cell_area_um2,1.4081e+06
fsc3_core,core_area_um2,3.77145e+06
fsc3_core,die_area_um2,3.77145e+06
fsc3_core,excepted_endpoints,280
fsc3_core,exceptions,28
fsc3_core,hold_slack_ns,0.09781
fsc3_core,max_delays_ns,37.5
fsc3_core,period_ns,7.518
fsc3_core,power_mw,130.489
fsc3_core,setup_slack_ns,0.183456
fsc3_core,synth_cells,80536
fsc3_core,timed_endpoints,40575
fsc3_core,wire_length_um,4.94333e+06
fsc_chip,bench_mpx_per_s,37.795
fsc_chip,cell_area_um2,346.55
fsc_chip,core_area_um2,3.29409e+06
fsc_chip,die_area_um2,6.87241e+06
fsc_chip,excepted_endpoints,18
fsc_chip,exceptions,9
fsc_chip,hold_slack_ns,0.570892
fsc_chip,max_delays_ns,9.5
fsc_chip,period_ns,7.518
fsc_chip,power_mw,103.795
fsc_chip,setup_slack_ns,0.13057
fsc_chip,synth_cells,55
fsc_chip,timed_endpoints,98
fsc_chip,wire_length_um,46124
fsc_chip_eco,bench_mpx_per_s,37.795
fsc_chip_eco,cell_area_um2,346.55
fsc_chip_eco,core_area_um2,3.29409e+06
fsc_chip_eco,die_area_um2,6.87241e+06
fsc_chip_eco,excepted_endpoints,18
fsc_chip_eco,exceptions,9
fsc_chip_eco,hold_slack_ns,0.570788
fsc_chip_eco,max_delays_ns,9.5
fsc_chip_eco,period_ns,7.518
fsc_chip_eco,power_mw,103.821
fsc_chip_eco,setup_slack_ns,0.13059
fsc_chip_eco,synth_cells,55
fsc_chip_eco,timed_endpoints,98
fsc_chip_eco,wire_length_um,46124
fsc_core,bench_mpx_per_s,37.795
fsc_core,cell_area_um2,1.06214e+06
fsc_core,core_area_um2,3.20739e+06
fsc_core,die_area_um2,3.20739e+06
fsc_core,excepted_endpoints,280
fsc_core,exceptions,28
fsc_core,hold_slack_ns,0.044995
fsc_core,max_delays_ns,37.5
fsc_core,period_ns,7.518
fsc_core,power_mw,95.685
fsc_core,setup_slack_ns,0.364145
fsc_core,synth_cells,58940
fsc_core,timed_endpoints,34221
fsc_core,wire_length_um,3.07156e+06
fsc_core_eco,bench_mpx_per_s,37.795
fsc_core_eco,cell_area_um2,1.0624e+06
fsc_core_eco,core_area_um2,3.20739e+06
fsc_core_eco,die_area_um2,3.20739e+06
fsc_core_eco,excepted_endpoints,280
fsc_core_eco,exceptions,28
fsc_core_eco,hold_slack_ns,0.045066
fsc_core_eco,instance_difference_pct,0.0437006
fsc_core_eco,max_delays_ns,37.5
fsc_core_eco,period_ns,7.518
fsc_core_eco,power_mw,95.711
fsc_core_eco,setup_slack_ns,0.363845
fsc_core_eco,synth_cells,58883
fsc_core_eco,timed_endpoints,34221
fsc_core_eco,wire_length_um,3.07652e+06
