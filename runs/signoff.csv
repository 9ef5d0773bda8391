name,figure,value
horntail,bench_bank_accesses_per_cycle,8
horntail,bench_lookup_latency_cycles,9
horntail,bench_virus_window_end_ns,4670.5
horntail,bench_virus_window_start_ns,862.5
horntail,bench_wake_latency_cycles,13
horntail,cell_area_um2,7071.88
horntail,core_area_um2,158875
horntail,die_area_um2,160616
horntail,excepted_endpoints,1236
horntail,exceptions,27
horntail,hold_slack_ns,0.011673
horntail,max_delays_ns,0.952
horntail,period_ns,0.952
horntail,power_mw,295.455
horntail,setup_slack_ns,0.01406
horntail,synth_cells,40996
horntail,timed_endpoints,49046
horntail,wire_length_um,438239
horntail_1150,bench_bank_accesses_per_cycle,8
horntail_1150,bench_lookup_latency_cycles,9
horntail_1150,bench_virus_window_end_ns,4264.2
horntail_1150,bench_virus_window_start_ns,788.2
horntail_1150,bench_wake_latency_cycles,13
horntail_1150,cell_area_um2,7053.24
horntail_1150,core_area_um2,158875
horntail_1150,die_area_um2,160616
horntail_1150,excepted_endpoints,1272
horntail_1150,exceptions,27
horntail_1150,hold_slack_ns,0.007869
horntail_1150,max_delays_ns,0.869
horntail_1150,period_ns,0.869
horntail_1150,power_mw,324.403
horntail_1150,setup_slack_ns,0.004494
horntail_1150,synth_cells,41082
horntail_1150,timed_endpoints,49163
horntail_1150,wire_length_um,438716
horntail_irq,bench_bank_accesses_per_cycle,8
horntail_irq,bench_lookup_latency_cycles,9
horntail_irq,bench_virus_window_end_ns,4670.5
horntail_irq,bench_virus_window_start_ns,862.5
horntail_irq,bench_wake_latency_cycles,13
horntail_irq,cell_area_um2,7105.83
horntail_irq,core_area_um2,158875
horntail_irq,die_area_um2,160616
horntail_irq,excepted_endpoints,1272
horntail_irq,exceptions,27
horntail_irq,hold_slack_ns,0.011625
horntail_irq,max_delays_ns,0.952
horntail_irq,period_ns,0.952
horntail_irq,power_mw,295.473
horntail_irq,setup_slack_ns,0.013995
horntail_irq,synth_cells,41125
horntail_irq,timed_endpoints,49163
horntail_irq,wire_length_um,443817
horntail_slice,bench_bank_accesses_per_cycle,8
horntail_slice,bench_lookup_latency_cycles,9
horntail_slice,bench_virus_window_end_ns,4670.5
horntail_slice,bench_virus_window_start_ns,862.5
horntail_slice,bench_wake_latency_cycles,13
horntail_slice,cell_area_um2,6661.19
horntail_slice,core_area_um2,28826.6
horntail_slice,die_area_um2,29197.3
horntail_slice,excepted_endpoints,0
horntail_slice,exceptions,7
horntail_slice,hold_slack_ns,0.010779
horntail_slice,period_ns,0.952
horntail_slice,power_mw,67.0904
horntail_slice,setup_slack_ns,0.029545
horntail_slice,synth_cells,41019
horntail_slice,timed_endpoints,48304
horntail_slice,wire_length_um,389662
horntail_slice_1150,bench_bank_accesses_per_cycle,8
horntail_slice_1150,bench_lookup_latency_cycles,9
horntail_slice_1150,bench_virus_window_end_ns,4264.2
horntail_slice_1150,bench_virus_window_start_ns,788.2
horntail_slice_1150,bench_wake_latency_cycles,13
horntail_slice_1150,cell_area_um2,6649.66
horntail_slice_1150,core_area_um2,28826.6
horntail_slice_1150,die_area_um2,29197.3
horntail_slice_1150,excepted_endpoints,0
horntail_slice_1150,exceptions,7
horntail_slice_1150,hold_slack_ns,0.008928
horntail_slice_1150,period_ns,0.869
horntail_slice_1150,power_mw,73.5828
horntail_slice_1150,setup_slack_ns,0.034503
horntail_slice_1150,synth_cells,41532
horntail_slice_1150,timed_endpoints,48304
horntail_slice_1150,wire_length_um,382106
