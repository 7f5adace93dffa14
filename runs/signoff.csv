name,figure,value
dpd,bench_adapt_cycles_per_pair,995.6
dpd,bench_fwd_latency_cycles,16
dpd,bench_idle_end_ns,4418.4
dpd,bench_idle_start_ns,1162.4
dpd,bench_load_end_ns,42976.8
dpd,bench_load_start_ns,2602.4
dpd,bench_samples_in_per_cycle,1
dpd,bench_samples_out_per_cycle,2
dpd,cell_area_um2,9148.73
dpd,core_area_um2,21221.9
dpd,die_area_um2,22517.1
dpd,excepted_endpoints,4
dpd,exceptions,6
dpd,hold_slack_ns,0.006905
dpd,max_delays_ns,5.8138
dpd,period_ns,0.8138
dpd,power_mw,74.7334
dpd,setup_slack_ns,0.023536
dpd,synth_cells,55862
dpd,timed_endpoints,43882
dpd,wire_length_um,289216
dpd_eco,bench_adapt_cycles_per_pair,995.6
dpd_eco,bench_fwd_latency_cycles,16
dpd_eco,bench_idle_end_ns,4418.4
dpd_eco,bench_idle_start_ns,1162.4
dpd_eco,bench_load_end_ns,42976.8
dpd_eco,bench_load_start_ns,2602.4
dpd_eco,bench_samples_in_per_cycle,1
dpd_eco,bench_samples_out_per_cycle,2
dpd_eco,cell_area_um2,9156.69
dpd_eco,core_area_um2,21221.9
dpd_eco,die_area_um2,22517.1
dpd_eco,excepted_endpoints,4
dpd_eco,exceptions,6
dpd_eco,hold_slack_ns,0.006905
dpd_eco,max_delays_ns,5.8138
dpd_eco,period_ns,0.8138
dpd_eco,power_mw,74.7614
dpd_eco,setup_slack_ns,0.023538
dpd_eco,synth_cells,55728
dpd_eco,timed_endpoints,43922
dpd_eco,wire_length_um,290607
