name,figure,value
horntail,bench_bank_accesses_per_cycle,8
horntail,bench_lookup_latency_cycles,9
horntail,bench_virus_window_end_ns,4670.5
horntail,bench_virus_window_start_ns,862.5
horntail,bench_wake_latency_cycles,13
horntail,cell_area_um2,7170.12
horntail,core_area_um2,158875
horntail,die_area_um2,160616
horntail,excepted_endpoints,1236
horntail,exceptions,27
horntail,hold_slack_ns,0.001397
horntail,max_delays_ns,0.952
horntail,period_ns,0.952
horntail,power_mw,305.689
horntail,setup_slack_ns,0.009929
horntail,synth_cells,39967
horntail,timed_endpoints,49771
horntail,wire_length_um,447626
horntail_1150,bench_bank_accesses_per_cycle,8
horntail_1150,bench_lookup_latency_cycles,9
horntail_1150,bench_virus_window_end_ns,4264.2
horntail_1150,bench_virus_window_start_ns,788.2
horntail_1150,bench_wake_latency_cycles,13
horntail_1150,cell_area_um2,7167.47
horntail_1150,core_area_um2,158875
horntail_1150,die_area_um2,160616
horntail_1150,excepted_endpoints,1272
horntail_1150,exceptions,27
horntail_1150,hold_slack_ns,0.006079
horntail_1150,max_delays_ns,0.869
horntail_1150,period_ns,0.869
horntail_1150,power_mw,332.056
horntail_1150,setup_slack_ns,0.011683
horntail_1150,synth_cells,41999
horntail_1150,timed_endpoints,49888
horntail_1150,wire_length_um,443537
horntail_irq,bench_bank_accesses_per_cycle,8
horntail_irq,bench_lookup_latency_cycles,9
horntail_irq,bench_virus_window_end_ns,4670.5
horntail_irq,bench_virus_window_start_ns,862.5
horntail_irq,bench_wake_latency_cycles,13
horntail_irq,cell_area_um2,7205.99
horntail_irq,core_area_um2,158875
horntail_irq,die_area_um2,160616
horntail_irq,excepted_endpoints,1272
horntail_irq,exceptions,27
horntail_irq,hold_slack_ns,0.001228
horntail_irq,max_delays_ns,0.952
horntail_irq,period_ns,0.952
horntail_irq,power_mw,305.709
horntail_irq,setup_slack_ns,0.010365
horntail_irq,synth_cells,41518
horntail_irq,timed_endpoints,49888
horntail_irq,wire_length_um,453827
horntail_slice,bench_bank_accesses_per_cycle,8
horntail_slice,bench_lookup_latency_cycles,9
horntail_slice,bench_virus_window_end_ns,4670.5
horntail_slice,bench_virus_window_start_ns,862.5
horntail_slice,bench_wake_latency_cycles,13
horntail_slice,cell_area_um2,7307.79
horntail_slice,core_area_um2,28826.6
horntail_slice,die_area_um2,29197.3
horntail_slice,excepted_endpoints,0
horntail_slice,exceptions,7
horntail_slice,hold_slack_ns,0.007645
horntail_slice,period_ns,0.952
horntail_slice,power_mw,69.4793
horntail_slice,setup_slack_ns,0.038944
horntail_slice,synth_cells,44631
horntail_slice,timed_endpoints,54544
horntail_slice,wire_length_um,400321
horntail_slice_1150,bench_bank_accesses_per_cycle,8
horntail_slice_1150,bench_lookup_latency_cycles,9
horntail_slice_1150,bench_virus_window_end_ns,4264.2
horntail_slice_1150,bench_virus_window_start_ns,788.2
horntail_slice_1150,bench_wake_latency_cycles,13
horntail_slice_1150,cell_area_um2,7377.82
horntail_slice_1150,core_area_um2,28826.6
horntail_slice_1150,die_area_um2,29197.3
horntail_slice_1150,excepted_endpoints,0
horntail_slice_1150,exceptions,7
horntail_slice_1150,hold_slack_ns,0.009823
horntail_slice_1150,period_ns,0.869
horntail_slice_1150,power_mw,75.5233
horntail_slice_1150,setup_slack_ns,0.020729
horntail_slice_1150,synth_cells,44743
horntail_slice_1150,timed_endpoints,54544
horntail_slice_1150,wire_length_um,394607
