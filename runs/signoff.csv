name,figure,value
ldc,bench_cycles,76328
ldc,bench_sustained_pixels_per_cycle,1.937
ldc,cell_area_um2,8096.33
ldc,core_area_um2,31034
ldc,die_area_um2,31181.8
ldc,excepted_endpoints,932
ldc,exceptions,15
ldc,hold_slack_ns,0.009005
ldc,max_delays_ns,7
ldc,period_ns,1
ldc,power_mw,55.3356
ldc,setup_slack_ns,0.190997
ldc,std_cell_energy_nj,1015.69
ldc,std_cell_power_mw,13.3068
ldc,synth_cells,41447
ldc,timed_endpoints,47114
ldc,wire_length_um,332169
ldc_1200,bench_cycles,76328
ldc_1200,bench_sustained_pixels_per_cycle,1.937
ldc_1200,cell_area_um2,8096.33
ldc_1200,core_area_um2,31034
ldc_1200,die_area_um2,31181.8
ldc_1200,excepted_endpoints,932
ldc_1200,exceptions,15
ldc_1200,hold_slack_ns,0.009005
ldc_1200,max_delays_ns,7.833
ldc_1200,period_ns,0.833
ldc_1200,pixels_per_ns,2.32533
ldc_1200,power_mw,65.1684
ldc_1200,setup_slack_ns,0.023997
ldc_1200,std_cell_energy_nj,1021.22
ldc_1200,std_cell_power_mw,15.371
ldc_1200,synth_cells,41447
ldc_1200,timed_endpoints,47114
ldc_1200,wire_length_um,332169
ldc_compact,bench_cycles,76328
ldc_compact,bench_sustained_pixels_per_cycle,1.937
ldc_compact,cell_area_um2,8022.03
ldc_compact,core_area_um2,24644.3
ldc_compact,die_area_um2,24776.1
ldc_compact,excepted_endpoints,932
ldc_compact,exceptions,15
ldc_compact,hold_slack_ns,0.009468
ldc_compact,max_delays_ns,7
ldc_compact,period_ns,1
ldc_compact,power_mw,55.4103
ldc_compact,setup_slack_ns,0.056017
ldc_compact,std_cell_energy_nj,1022.1
ldc_compact,std_cell_power_mw,13.3909
ldc_compact,synth_cells,40619
ldc_compact,timed_endpoints,47114
ldc_compact,wire_length_um,314792
ldc_eco,bench_cycles,76328
ldc_eco,bench_sustained_pixels_per_cycle,1.937
ldc_eco,cell_area_um2,8676.85
ldc_eco,core_area_um2,31034
ldc_eco,die_area_um2,31181.8
ldc_eco,excepted_endpoints,932
ldc_eco,exceptions,15
ldc_eco,hold_slack_ns,0.00964
ldc_eco,max_delays_ns,7
ldc_eco,period_ns,1
ldc_eco,power_mw,58.0466
ldc_eco,setup_slack_ns,0.043118
ldc_eco,synth_cells,44600
ldc_eco,timed_endpoints,49094
ldc_eco,wire_length_um,367303
