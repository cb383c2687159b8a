name,figure,value
lpm_slice,bench_lookup_latency_cycles,25
lpm_slice,bench_lookups_per_cycle,3.875
lpm_slice,bench_table_write_share,0.0312
lpm_slice,bench_write_spacing_cycles,32
lpm_slice,cell_area_um2,4933.76
lpm_slice,core_area_um2,28358.1
lpm_slice,die_area_um2,28360.8
lpm_slice,excepted_endpoints,0
lpm_slice,exceptions,2
lpm_slice,hold_slack_ns,0.008774
lpm_slice,period_ns,0.625
lpm_slice,power_mw,87.8837
lpm_slice,setup_slack_ns,0.004611
lpm_slice,synth_cells,20479
lpm_slice,timed_endpoints,38596
lpm_slice,wire_length_um,240016
lpm_top,bench_lookup_latency_cycles,25
lpm_top,bench_lookups_per_cycle,3.875
lpm_top,bench_table_write_share,0.0312
lpm_top,bench_write_spacing_cycles,32
lpm_top,cell_area_um2,3262.36
lpm_top,core_area_um2,201295
lpm_top,die_area_um2,201295
lpm_top,excepted_endpoints,752
lpm_top,exceptions,21
lpm_top,hold_slack_ns,0.005709
lpm_top,lookup_latency_spread,0
lpm_top,max_delays_ns,0.875
lpm_top,period_ns,0.625
lpm_top,power_mw,371.157
lpm_top,setup_slack_ns,0.01818
lpm_top,synth_cells,9681
lpm_top,timed_endpoints,23798
lpm_top,wire_length_um,221736
lpm_top_eco,bench_lookup_latency_cycles,25
lpm_top_eco,bench_lookups_per_cycle,3.875
lpm_top_eco,bench_table_write_share,0.0312
lpm_top_eco,bench_write_spacing_cycles,32
lpm_top_eco,cell_area_um2,3467.47
lpm_top_eco,core_area_um2,201295
lpm_top_eco,die_area_um2,201295
lpm_top_eco,excepted_endpoints,752
lpm_top_eco,exceptions,21
lpm_top_eco,hold_slack_ns,0.003718
lpm_top_eco,lookup_latency_spread,0
lpm_top_eco,max_delays_ns,0.94
lpm_top_eco,period_ns,0.69
lpm_top_eco,power_mw,363.075
lpm_top_eco,setup_slack_ns,0.022785
lpm_top_eco,synth_cells,9599
lpm_top_eco,timed_endpoints,23798
lpm_top_eco,wire_length_um,231232
lpm_top_metal_eco,bench_lookup_latency_cycles,25
lpm_top_metal_eco,bench_lookups_per_cycle,3.875
lpm_top_metal_eco,bench_table_write_share,0.0312
lpm_top_metal_eco,bench_write_spacing_cycles,32
lpm_top_metal_eco,cell_area_um2,3269.48
lpm_top_metal_eco,core_area_um2,201295
lpm_top_metal_eco,die_area_um2,201295
lpm_top_metal_eco,excepted_endpoints,752
lpm_top_metal_eco,exceptions,21
lpm_top_metal_eco,hold_slack_ns,0.005889
lpm_top_metal_eco,lookup_latency_spread,0
lpm_top_metal_eco,max_delays_ns,0.94
lpm_top_metal_eco,period_ns,0.69
lpm_top_metal_eco,power_mw,361.572
lpm_top_metal_eco,setup_slack_ns,0.02303
lpm_top_metal_eco,synth_cells,9648
lpm_top_metal_eco,timed_endpoints,23798
lpm_top_metal_eco,wire_length_um,219838
