name,figure,value
ldc,bench_cycles,76328
ldc,bench_sustained_pixels_per_cycle,1.937
ldc,cell_area_um2,8674.9
ldc,core_area_um2,31034
ldc,die_area_um2,31181.8
ldc,excepted_endpoints,932
ldc,exceptions,15
ldc,hold_slack_ns,0.008734
ldc,max_delays_ns,7
ldc,period_ns,1
ldc,power_mw,55.995
ldc,setup_slack_ns,0.072623
ldc,std_cell_energy_nj,1050.85
ldc,std_cell_power_mw,13.7674
ldc,synth_cells,44211
ldc,timed_endpoints,49146
ldc,wire_length_um,368383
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
