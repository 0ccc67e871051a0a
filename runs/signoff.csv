name,figure,value
schio_fhs,bench_cycles,45913
schio_fhs,bench_intake_rate,0.9662
schio_fhs,bench_line_gbps,100.212
schio_fhs,bench_queue_worst_cycles,179
schio_fhs,bench_release_latency_cycles,17
schio_fhs,bench_short_frame_gbps_0,99.981
schio_fhs,bench_short_frame_gbps_1,100.014
schio_fhs,bench_store_slots_used,1017
schio_fhs,cell_area_um2,8056.02
schio_fhs,core_area_um2,24270.5
schio_fhs,die_area_um2,26211.3
schio_fhs,excepted_endpoints,177
schio_fhs,exceptions,11
schio_fhs,hold_slack_ns,0.01177
schio_fhs,max_delays_ns,1.84121
schio_fhs,period_ns,1.24121
schio_fhs,power_mw,51.5232
schio_fhs,setup_slack_ns,0.229032
schio_fhs,synth_cells,47829
schio_fhs,timed_endpoints,47966
schio_fhs,wire_length_um,396876
schio_fhs-1.1,bench_cycles,44059
schio_fhs-1.1,bench_intake_rate,0.9662
schio_fhs-1.1,bench_line_gbps,100.233
schio_fhs-1.1,bench_queue_worst_cycles,179
schio_fhs-1.1,bench_release_latency_cycles,17
schio_fhs-1.1,bench_short_frame_gbps_0,99.981
schio_fhs-1.1,bench_short_frame_gbps_1,99.942
schio_fhs-1.1,bench_store_slots_used,1017
schio_fhs-1.1,cell_area_um2,8092
schio_fhs-1.1,core_area_um2,24270.5
schio_fhs-1.1,die_area_um2,26211.3
schio_fhs-1.1,excepted_endpoints,177
schio_fhs-1.1,exceptions,11
schio_fhs-1.1,hold_slack_ns,0.01177
schio_fhs-1.1,max_delays_ns,1.84121
schio_fhs-1.1,period_ns,1.24121
schio_fhs-1.1,power_mw,51.5466
schio_fhs-1.1,setup_slack_ns,0.169425
schio_fhs-1.1,synth_cells,47979
schio_fhs-1.1,timed_endpoints,48102
schio_fhs-1.1,wire_length_um,401222
schio_fhs-2.0,bench_cycles,44059
schio_fhs-2.0,bench_intake_rate,0.9662
schio_fhs-2.0,bench_line_gbps,100.233
schio_fhs-2.0,bench_queue_worst_cycles,179
schio_fhs-2.0,bench_release_latency_cycles,17
schio_fhs-2.0,bench_short_frame_gbps_0,99.981
schio_fhs-2.0,bench_short_frame_gbps_1,99.942
schio_fhs-2.0,bench_store_slots_used,1017
schio_fhs-2.0,cell_area_um2,8233.73
schio_fhs-2.0,core_area_um2,24270.5
schio_fhs-2.0,die_area_um2,26211.3
schio_fhs-2.0,excepted_endpoints,177
schio_fhs-2.0,exceptions,11
schio_fhs-2.0,hold_slack_ns,0.012569
schio_fhs-2.0,max_delays_ns,1.84121
schio_fhs-2.0,period_ns,1.24121
schio_fhs-2.0,power_mw,34.501
schio_fhs-2.0,setup_slack_ns,0.25453
schio_fhs-2.0,synth_cells,48144
schio_fhs-2.0,timed_endpoints,48118
schio_fhs-2.0,wire_length_um,405151
schio_fhs-2.1,bench_cycles,44059
schio_fhs-2.1,bench_intake_rate,0.9662
schio_fhs-2.1,bench_line_gbps,100.233
schio_fhs-2.1,bench_queue_worst_cycles,179
schio_fhs-2.1,bench_release_latency_cycles,17
schio_fhs-2.1,bench_short_frame_gbps_0,99.981
schio_fhs-2.1,bench_short_frame_gbps_1,99.942
schio_fhs-2.1,bench_store_slots_used,1017
schio_fhs-2.1,cell_area_um2,8233.73
schio_fhs-2.1,core_area_um2,24270.5
schio_fhs-2.1,die_area_um2,26211.3
schio_fhs-2.1,excepted_endpoints,177
schio_fhs-2.1,exceptions,11
schio_fhs-2.1,hold_slack_ns,0.012569
schio_fhs-2.1,max_delays_ns,1.84121
schio_fhs-2.1,period_ns,1.24121
schio_fhs-2.1,power_mw,34.5011
schio_fhs-2.1,setup_slack_ns,0.038664
schio_fhs-2.1,synth_cells,47984
schio_fhs-2.1,timed_endpoints,48118
schio_fhs-2.1,wire_length_um,405194
schio_fhs-3.0,bench_cycles,44059
schio_fhs-3.0,bench_intake_rate,0.9662
schio_fhs-3.0,bench_line_gbps,100.233
schio_fhs-3.0,bench_queue_worst_cycles,179
schio_fhs-3.0,bench_release_latency_cycles,17
schio_fhs-3.0,bench_short_frame_gbps_0,99.981
schio_fhs-3.0,bench_short_frame_gbps_1,99.942
schio_fhs-3.0,bench_store_slots_used,1017
schio_fhs-3.0,cell_area_um2,8286.95
schio_fhs-3.0,core_area_um2,20393.9
schio_fhs-3.0,die_area_um2,22176.2
schio_fhs-3.0,excepted_endpoints,177
schio_fhs-3.0,exceptions,11
schio_fhs-3.0,hold_slack_ns,0.012347
schio_fhs-3.0,max_delays_ns,1.84121
schio_fhs-3.0,period_ns,1.24121
schio_fhs-3.0,power_mw,34.5335
schio_fhs-3.0,setup_slack_ns,0.191893
schio_fhs-3.0,synth_cells,47984
schio_fhs-3.0,timed_endpoints,48118
schio_fhs-3.0,wire_length_um,412493
schio_fhs-3.1,bench_cycles,44059
schio_fhs-3.1,bench_intake_rate,0.9662
schio_fhs-3.1,bench_line_gbps,100.233
schio_fhs-3.1,bench_queue_worst_cycles,179
schio_fhs-3.1,bench_release_latency_cycles,17
schio_fhs-3.1,bench_short_frame_gbps_0,99.981
schio_fhs-3.1,bench_short_frame_gbps_1,99.942
schio_fhs-3.1,bench_store_slots_used,1017
schio_fhs-3.1,cell_area_um2,8306.74
schio_fhs-3.1,core_area_um2,20393.9
schio_fhs-3.1,die_area_um2,22176.2
schio_fhs-3.1,excepted_endpoints,177
schio_fhs-3.1,exceptions,11
schio_fhs-3.1,hold_slack_ns,0.011915
schio_fhs-3.1,max_delays_ns,1.84121
schio_fhs-3.1,period_ns,1.24121
schio_fhs-3.1,power_mw,34.4369
schio_fhs-3.1,setup_slack_ns,0.19601
schio_fhs-3.1,synth_cells,49012
schio_fhs-3.1,timed_endpoints,48406
schio_fhs-3.1,wire_length_um,411863
