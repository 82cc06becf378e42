name,figure,value
kasai_exa,bench_desc_per_cycle,1.875
kasai_exa,bench_desc_per_cycle_after_reset,1.875
kasai_exa,bench_event_latency_cycles,12
kasai_exa,bench_interleaved_desc_per_cycle,0.9375
kasai_exa,bench_storm_records_per_cycle,1.40104
kasai_exa,cell_area_um2,15780.2
kasai_exa,core_area_um2,41575.2
kasai_exa,die_area_um2,42515.3
kasai_exa,excepted_endpoints,269
kasai_exa,exceptions,14
kasai_exa,hold_slack_ns,0.000784
kasai_exa,max_delays_ns,0.909
kasai_exa,period_ns,0.909
kasai_exa,power_mw,137.553
kasai_exa,setup_slack_ns,0.065612
kasai_exa,synth_cells,79153
kasai_exa,timed_endpoints,92383
kasai_exa,wire_length_um,815525
