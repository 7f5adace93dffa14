name,figure,value
dpd,bench_adapt_cycles_per_pair,995.6
dpd,bench_fwd_latency_cycles,16
dpd,bench_idle_end_ns,4418.4
dpd,bench_idle_start_ns,1162.4
dpd,bench_load_end_ns,42976.8
dpd,bench_load_start_ns,2602.4
dpd,bench_samples_in_per_cycle,1
dpd,bench_samples_out_per_cycle,2
dpd,cell_area_um2,9521.34
dpd,core_area_um2,21221.9
dpd,die_area_um2,22517.1
dpd,excepted_endpoints,4
dpd,exceptions,6
dpd,hold_slack_ns,0.008564
dpd,max_delays_ns,5.8138
dpd,period_ns,0.8138
dpd,power_mw,75.7475
dpd,setup_slack_ns,0.015439
dpd,synth_cells,54186
dpd,timed_endpoints,44774
dpd,wire_length_um,301315
dpd_t3,bench_adapt_cycles_per_pair,1499.6
dpd_t3,bench_fwd_latency_cycles,16
dpd_t3,bench_idle_end_ns,4933.7
dpd_t3,bench_idle_start_ns,1677.7
dpd_t3,bench_load_end_ns,43951.9
dpd_t3,bench_load_start_ns,3577.5
dpd_t3,bench_samples_in_per_cycle,1
dpd_t3,bench_samples_out_per_cycle,2
dpd_t3,cell_area_um2,11122.6
dpd_t3,core_area_um2,25108.4
dpd_t3,die_area_um2,26515.5
dpd_t3,excepted_endpoints,4
dpd_t3,exceptions,6
dpd_t3,hold_slack_ns,0.008819
dpd_t3,max_delays_ns,5.8138
dpd_t3,period_ns,0.8138
dpd_t3,power_mw,95.5576
dpd_t3,setup_slack_ns,0.01408
dpd_t3,synth_cells,64726
dpd_t3,timed_endpoints,51282
dpd_t3,wire_length_um,349406
dpd_wro,bench_adapt_cycles_per_pair,995.6
dpd_wro,bench_fwd_latency_cycles,16
dpd_wro,bench_idle_end_ns,4418.4
dpd_wro,bench_idle_start_ns,1162.4
dpd_wro,bench_load_end_ns,42976.8
dpd_wro,bench_load_start_ns,2602.4
dpd_wro,bench_samples_in_per_cycle,1
dpd_wro,bench_samples_out_per_cycle,2
dpd_wro,cell_area_um2,9519.31
dpd_wro,core_area_um2,21221.9
dpd_wro,die_area_um2,22517.1
dpd_wro,excepted_endpoints,4
dpd_wro,exceptions,6
dpd_wro,hold_slack_ns,0.008812
dpd_wro,max_delays_ns,5.8138
dpd_wro,period_ns,0.8138
dpd_wro,power_mw,75.4144
dpd_wro,setup_slack_ns,0.023938
dpd_wro,synth_cells,56559
dpd_wro,timed_endpoints,44146
dpd_wro,wire_length_um,297451
