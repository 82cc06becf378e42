name,figure,value
exa_pipe,bench_cycles,4645
exa_pipe,bench_window_end_ns,4208
exa_pipe,bench_window_start_ns,484
exa_pipe,cell_area_um2,5507.39
exa_pipe,core_area_um2,6946.5
exa_pipe,die_area_um2,15499.1
exa_pipe,excepted_endpoints,16
exa_pipe,exceptions,6
exa_pipe,hold_slack_ns,0.001714
exa_pipe,max_delays_ns,0.909
exa_pipe,period_ns,0.909
exa_pipe,power_mw,62.6649
exa_pipe,setup_slack_ns,0.033873
exa_pipe,synth_cells,30076
exa_pipe,timed_endpoints,37271
exa_pipe,wire_length_um,294600
kasai_exa,bench_desc_per_cycle,1.875
kasai_exa,bench_desc_per_cycle_after_reset,1.875
kasai_exa,bench_event_latency_cycles,12
kasai_exa,bench_interleaved_desc_per_cycle,0.9375
kasai_exa,bench_reuse_burst_desc_per_cycle,0.551724
kasai_exa,bench_storm_records_per_cycle,1.40104
kasai_exa,cell_area_um2,16023.8
kasai_exa,core_area_um2,41575.2
kasai_exa,die_area_um2,42515.3
kasai_exa,excepted_endpoints,269
kasai_exa,exceptions,14
kasai_exa,hold_slack_ns,0.004413
kasai_exa,max_delays_ns,0.909
kasai_exa,period_ns,0.909
kasai_exa,power_mw,138.445
kasai_exa,setup_slack_ns,0.067052
kasai_exa,synth_cells,81026
kasai_exa,timed_endpoints,92503
kasai_exa,wire_length_um,801298
kasai_exa_eco,bench_desc_per_cycle,1.875
kasai_exa_eco,bench_desc_per_cycle_after_reset,1.875
kasai_exa_eco,bench_event_latency_cycles,12
kasai_exa_eco,bench_interleaved_desc_per_cycle,0.9375
kasai_exa_eco,bench_reuse_burst_desc_per_cycle,0.551724
kasai_exa_eco,bench_storm_records_per_cycle,1.40104
kasai_exa_eco,cell_area_um2,16100.1
kasai_exa_eco,core_area_um2,41575.2
kasai_exa_eco,die_area_um2,42515.3
kasai_exa_eco,excepted_endpoints,269
kasai_exa_eco,exceptions,14
kasai_exa_eco,hold_slack_ns,0.004585
kasai_exa_eco,max_delays_ns,0.909
kasai_exa_eco,period_ns,0.909
kasai_exa_eco,power_mw,139.046
kasai_exa_eco,setup_slack_ns,0.052983
kasai_exa_eco,synth_cells,81026
kasai_exa_eco,timed_endpoints,92503
kasai_exa_eco,wire_length_um,803757
kasai_exa_eco2,bench_desc_per_cycle,1.875
kasai_exa_eco2,bench_desc_per_cycle_after_reset,1.875
kasai_exa_eco2,bench_event_latency_cycles,12
kasai_exa_eco2,bench_interleaved_desc_per_cycle,0.9375
kasai_exa_eco2,bench_reuse_burst_desc_per_cycle,0.551724
kasai_exa_eco2,bench_storm_records_per_cycle,1.40104
kasai_exa_eco2,cell_area_um2,16250.8
kasai_exa_eco2,core_area_um2,41575.2
kasai_exa_eco2,die_area_um2,42515.3
kasai_exa_eco2,excepted_endpoints,269
kasai_exa_eco2,exceptions,14
kasai_exa_eco2,hold_slack_ns,0.004567
kasai_exa_eco2,max_delays_ns,0.909
kasai_exa_eco2,period_ns,0.909
kasai_exa_eco2,power_mw,139.646
kasai_exa_eco2,setup_slack_ns,0.012478
kasai_exa_eco2,synth_cells,81007
kasai_exa_eco2,timed_endpoints,92503
kasai_exa_eco2,wire_length_um,812289
kasai_exa_eco3,bench_desc_per_cycle,1.875
kasai_exa_eco3,bench_desc_per_cycle_after_reset,1.875
kasai_exa_eco3,bench_event_latency_cycles,12
kasai_exa_eco3,bench_interleaved_desc_per_cycle,0.9375
kasai_exa_eco3,bench_reuse_burst_desc_per_cycle,0.551724
kasai_exa_eco3,bench_storm_records_per_cycle,1.40104
kasai_exa_eco3,cell_area_um2,16263.1
kasai_exa_eco3,core_area_um2,41575.2
kasai_exa_eco3,die_area_um2,42515.3
kasai_exa_eco3,excepted_endpoints,269
kasai_exa_eco3,exceptions,14
kasai_exa_eco3,hold_slack_ns,0.004567
kasai_exa_eco3,max_delays_ns,0.909
kasai_exa_eco3,period_ns,0.909
kasai_exa_eco3,power_mw,139.679
kasai_exa_eco3,setup_slack_ns,0.007087
kasai_exa_eco3,synth_cells,81586
kasai_exa_eco3,timed_endpoints,115010
kasai_exa_eco3,wire_length_um,812888
kasai_exa_fast,bench_desc_per_cycle,1.875
kasai_exa_fast,bench_desc_per_cycle_after_reset,1.875
kasai_exa_fast,bench_event_latency_cycles,12
kasai_exa_fast,bench_interleaved_desc_per_cycle,0.9375
kasai_exa_fast,bench_reuse_burst_desc_per_cycle,0.551724
kasai_exa_fast,bench_storm_records_per_cycle,1.40104
kasai_exa_fast,cell_area_um2,16129.2
kasai_exa_fast,core_area_um2,41575.2
kasai_exa_fast,die_area_um2,42515.3
kasai_exa_fast,excepted_endpoints,269
kasai_exa_fast,exceptions,14
kasai_exa_fast,hold_slack_ns,0.001928
kasai_exa_fast,max_delays_ns,0.833
kasai_exa_fast,period_ns,0.833
kasai_exa_fast,power_mw,151.764
kasai_exa_fast,setup_slack_ns,0.0235
kasai_exa_fast,synth_cells,80622
kasai_exa_fast,timed_endpoints,92503
kasai_exa_fast,wire_length_um,792923
kasai_exa_fast_eco,bench_desc_per_cycle,1.875
kasai_exa_fast_eco,bench_desc_per_cycle_after_reset,1.875
kasai_exa_fast_eco,bench_event_latency_cycles,12
kasai_exa_fast_eco,bench_interleaved_desc_per_cycle,0.9375
kasai_exa_fast_eco,bench_reuse_burst_desc_per_cycle,0.551724
kasai_exa_fast_eco,bench_storm_records_per_cycle,1.40104
kasai_exa_fast_eco,cell_area_um2,16176.1
kasai_exa_fast_eco,core_area_um2,41575.2
kasai_exa_fast_eco,die_area_um2,42515.3
kasai_exa_fast_eco,excepted_endpoints,269
kasai_exa_fast_eco,exceptions,14
kasai_exa_fast_eco,hold_slack_ns,0.001876
kasai_exa_fast_eco,max_delays_ns,0.833
kasai_exa_fast_eco,period_ns,0.833
kasai_exa_fast_eco,power_mw,151.945
kasai_exa_fast_eco,setup_slack_ns,0.011451
kasai_exa_fast_eco,synth_cells,80840
kasai_exa_fast_eco,timed_endpoints,115010
kasai_exa_fast_eco,wire_length_um,795665
kasai_exa_quad,bench_desc_per_cycle,3.75
kasai_exa_quad,bench_desc_per_cycle_after_reset,3.75
kasai_exa_quad,bench_event_latency_cycles,12
kasai_exa_quad,bench_interleaved_desc_per_cycle,0.9375
kasai_exa_quad,bench_reuse_burst_desc_per_cycle,0.551724
kasai_exa_quad,bench_storm_records_per_cycle,2
kasai_exa_quad,cell_area_um2,8527.71
kasai_exa_quad,core_area_um2,13378.6
kasai_exa_quad,die_area_um2,80705.5
kasai_exa_quad,excepted_endpoints,268
kasai_exa_quad,exceptions,14
kasai_exa_quad,hold_slack_ns,0.008593
kasai_exa_quad,max_delays_ns,0.909
kasai_exa_quad,period_ns,0.909
kasai_exa_quad,power_mw,266.702
kasai_exa_quad,setup_slack_ns,0.057457
kasai_exa_quad,synth_cells,33329
kasai_exa_quad,timed_endpoints,59449
kasai_exa_quad,wire_length_um,592533
