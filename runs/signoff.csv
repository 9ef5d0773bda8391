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
