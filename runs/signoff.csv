name,figure,value
ldc,bench_cycles,83496
ldc,bench_sustained_pixels_per_cycle,1.973
ldc,cell_area_um2,8935.73
ldc,core_area_um2,31181.8
ldc,die_area_um2,31181.8
ldc,excepted_endpoints,872
ldc,exceptions,15
ldc,hold_slack_ns,0.008419
ldc,max_delays_ns,7
ldc,period_ns,1
ldc,power_mw,58.3693
ldc,setup_slack_ns,0.079073
ldc,synth_cells,43754
ldc,timed_endpoints,48418
ldc,wire_length_um,355032
