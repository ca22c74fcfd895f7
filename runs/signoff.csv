name,figure,value
fsc3_chip,bench_mpx_per_s,56.176
fsc3_chip,bench_workload_end_ns,259348
fsc3_chip,bench_workload_start_ns,6211
fsc3_chip,cell_area_um2,210.47
fsc3_chip,core_area_um2,3.85234e+06
fsc3_chip,die_area_um2,7.67376e+06
fsc3_chip,excepted_endpoints,18
fsc3_chip,exceptions,9
fsc3_chip,hold_slack_ns,0.059916
fsc3_chip,max_delays_ns,9.5
fsc3_chip,period_ns,7.518
fsc3_chip,power_mw,142.492
fsc3_chip,setup_slack_ns,-1.26071
fsc3_chip,synth_cells,55
fsc3_chip,timed_endpoints,98
fsc3_chip,wire_length_um,49216.8
fsc3_core,bench_mpx_per_s,56.176
fsc3_core,bench_workload_end_ns,259348
fsc3_core,bench_workload_start_ns,6211
fsc3_core,cell_area_um2,1.41439e+06
fsc3_core,core_area_um2,3.77145e+06
fsc3_core,die_area_um2,3.77145e+06
fsc3_core,excepted_endpoints,280
fsc3_core,exceptions,28
fsc3_core,hold_slack_ns,0.074331
fsc3_core,max_delays_ns,37.5
fsc3_core,period_ns,7.518
fsc3_core,power_mw,132.888
fsc3_core,setup_slack_ns,-0.023393
fsc3_core,synth_cells,80307
fsc3_core,timed_endpoints,40575
fsc3_core,wire_length_um,5.03118e+06
fsc_chip,bench_mpx_per_s,37.795
fsc_chip,cell_area_um2,346.55
fsc_chip,core_area_um2,3.29409e+06
fsc_chip,die_area_um2,6.87241e+06
fsc_chip,excepted_endpoints,18
fsc_chip,exceptions,9
fsc_chip,hold_slack_ns,-0.131104
fsc_chip,max_delays_ns,9.5
fsc_chip,period_ns,7.518
fsc_chip,power_mw,101.922
fsc_chip,setup_slack_ns,1.12297
fsc_chip,synth_cells,55
fsc_chip,timed_endpoints,98
fsc_chip,wire_length_um,46060.5
fsc_chip_eco,bench_mpx_per_s,37.795
fsc_chip_eco,cell_area_um2,346.55
fsc_chip_eco,core_area_um2,3.29409e+06
fsc_chip_eco,die_area_um2,6.87241e+06
fsc_chip_eco,excepted_endpoints,18
fsc_chip_eco,exceptions,9
fsc_chip_eco,hold_slack_ns,-0.132131
fsc_chip_eco,max_delays_ns,9.5
fsc_chip_eco,period_ns,7.518
fsc_chip_eco,power_mw,101.948
fsc_chip_eco,setup_slack_ns,1.12297
fsc_chip_eco,synth_cells,55
fsc_chip_eco,timed_endpoints,98
fsc_chip_eco,wire_length_um,46060.5
fsc_core,bench_mpx_per_s,37.795
fsc_core,cell_area_um2,1.05835e+06
fsc_core,core_area_um2,3.20739e+06
fsc_core,die_area_um2,3.20739e+06
fsc_core,excepted_endpoints,280
fsc_core,exceptions,28
fsc_core,hold_slack_ns,0.035048
fsc_core,max_delays_ns,37.5
fsc_core,period_ns,7.518
fsc_core,power_mw,93.8109
fsc_core,setup_slack_ns,0.351783
fsc_core,synth_cells,58911
fsc_core,timed_endpoints,34221
fsc_core,wire_length_um,3.06919e+06
fsc_core_eco,bench_mpx_per_s,37.795
fsc_core_eco,cell_area_um2,1.05862e+06
fsc_core_eco,core_area_um2,3.20739e+06
fsc_core_eco,die_area_um2,3.20739e+06
fsc_core_eco,excepted_endpoints,280
fsc_core_eco,exceptions,28
fsc_core_eco,hold_slack_ns,0.035511
fsc_core_eco,instance_difference_pct,0.0435243
fsc_core_eco,max_delays_ns,37.5
fsc_core_eco,period_ns,7.518
fsc_core_eco,power_mw,93.8372
fsc_core_eco,setup_slack_ns,0.351688
fsc_core_eco,synth_cells,58584
fsc_core_eco,timed_endpoints,34221
fsc_core_eco,wire_length_um,3.07399e+06
