name,figure,value
sfb,bench_cycles,9379
sfb,bench_latency_cycles,49
sfb,bench_output_samples,3384
sfb,bench_window_cycles,6768
sfb,cell_area_um2,580276
sfb,core_area_um2,3.69662e+06
sfb,cycles_per_output,2
sfb,die_area_um2,3.78631e+06
sfb,excepted_endpoints,352
sfb,exceptions,11
sfb,hold_slack_ns,0.070453
sfb,max_delays_ns,8
sfb,period_ns,8.333
sfb,power_mw,39.294
sfb,setup_slack_ns,1.03271
sfb,synth_cells,30376
sfb,timed_endpoints,20439
sfb,wire_length_um,2.09083e+06
sfb_135,bench_cycles,9617
sfb_135,bench_latency_cycles,49
sfb_135,bench_output_samples,3384
sfb_135,bench_window_cycles,6768
sfb_135,cell_area_um2,590357
sfb_135,core_area_um2,3.69662e+06
sfb_135,cycles_per_output,2
sfb_135,die_area_um2,3.78631e+06
sfb_135,excepted_endpoints,352
sfb_135,exceptions,11
sfb_135,hold_slack_ns,0.054005
sfb_135,max_delays_ns,7
sfb_135,period_ns,7.407
sfb_135,power_mw,43.4385
sfb_135,setup_slack_ns,0.220624
sfb_135,synth_cells,30624
sfb_135,timed_endpoints,20447
sfb_135,wire_length_um,2.13475e+06
sfb_135_eco,bench_cycles,9617
sfb_135_eco,bench_latency_cycles,49
sfb_135_eco,bench_output_samples,3384
sfb_135_eco,bench_window_cycles,6768
sfb_135_eco,cell_area_um2,590357
sfb_135_eco,core_area_um2,3.69662e+06
sfb_135_eco,cycles_per_output,2
sfb_135_eco,die_area_um2,3.78631e+06
sfb_135_eco,excepted_endpoints,352
sfb_135_eco,exceptions,11
sfb_135_eco,hold_slack_ns,0.054005
sfb_135_eco,max_delays_ns,7
sfb_135_eco,period_ns,7.407
sfb_135_eco,power_mw,43.4562
sfb_135_eco,setup_slack_ns,0.220624
sfb_135_eco,synth_cells,30624
sfb_135_eco,timed_endpoints,20447
sfb_135_eco,wire_length_um,2.14381e+06
sfb_150,bench_cycles,9854
sfb_150,bench_latency_cycles,49
sfb_150,bench_output_samples,3384
sfb_150,bench_window_cycles,6768
sfb_150,cell_area_um2,654652
sfb_150,core_area_um2,4.16234e+06
sfb_150,cycles_per_output,2
sfb_150,die_area_um2,4.25783e+06
sfb_150,excepted_endpoints,352
sfb_150,exceptions,11
sfb_150,hold_slack_ns,0.057873
sfb_150,max_delays_ns,6.5
sfb_150,period_ns,6.666
sfb_150,power_mw,48.8016
sfb_150,setup_slack_ns,0.509387
sfb_150,synth_cells,31719
sfb_150,timed_endpoints,22410
sfb_150,wire_length_um,2.52956e+06
sfb_150_eco,bench_cycles,9854
sfb_150_eco,bench_latency_cycles,49
sfb_150_eco,bench_output_samples,3384
sfb_150_eco,bench_window_cycles,6768
sfb_150_eco,cell_area_um2,654652
sfb_150_eco,core_area_um2,4.16234e+06
sfb_150_eco,cycles_per_output,2
sfb_150_eco,die_area_um2,4.25783e+06
sfb_150_eco,excepted_endpoints,352
sfb_150_eco,exceptions,11
sfb_150_eco,hold_slack_ns,0.05789
sfb_150_eco,max_delays_ns,6.5
sfb_150_eco,period_ns,6.666
sfb_150_eco,power_mw,48.8241
sfb_150_eco,setup_slack_ns,0.509356
sfb_150_eco,synth_cells,31719
sfb_150_eco,timed_endpoints,22410
sfb_150_eco,wire_length_um,2.54297e+06
sfb_eco,bench_cycles,9379
sfb_eco,bench_latency_cycles,49
sfb_eco,bench_output_samples,3384
sfb_eco,bench_window_cycles,6768
sfb_eco,cell_area_um2,580276
sfb_eco,core_area_um2,3.69662e+06
sfb_eco,cycles_per_output,2
sfb_eco,die_area_um2,3.78631e+06
sfb_eco,excepted_endpoints,352
sfb_eco,exceptions,11
sfb_eco,hold_slack_ns,0.070377
sfb_eco,max_delays_ns,8
sfb_eco,period_ns,8.333
sfb_eco,power_mw,39.3046
sfb_eco,setup_slack_ns,1.03271
sfb_eco,synth_cells,30376
sfb_eco,timed_endpoints,20439
sfb_eco,wire_length_um,2.09574e+06
sfb_eco_m1,bench_cycles,9379
sfb_eco_m1,bench_latency_cycles,49
sfb_eco_m1,bench_output_samples,3384
sfb_eco_m1,bench_window_cycles,6768
sfb_eco_m1,cell_area_um2,580276
sfb_eco_m1,core_area_um2,3.69662e+06
sfb_eco_m1,cycles_per_output,2
sfb_eco_m1,die_area_um2,3.78631e+06
sfb_eco_m1,excepted_endpoints,356
sfb_eco_m1,exceptions,11
sfb_eco_m1,hold_slack_ns,0.070377
sfb_eco_m1,max_delays_ns,8
sfb_eco_m1,period_ns,8.333
sfb_eco_m1,power_mw,39.305
sfb_eco_m1,setup_slack_ns,1.0327
sfb_eco_m1,synth_cells,30299
sfb_eco_m1,timed_endpoints,20450
sfb_eco_m1,wire_length_um,2.09826e+06
sfb_m1,bench_cycles,9379
sfb_m1,bench_latency_cycles,49
sfb_m1,bench_output_samples,3384
sfb_m1,bench_window_cycles,6768
sfb_m1,cell_area_um2,580276
sfb_m1,core_area_um2,3.69662e+06
sfb_m1,cycles_per_output,2
sfb_m1,die_area_um2,3.78631e+06
sfb_m1,excepted_endpoints,356
sfb_m1,exceptions,11
sfb_m1,hold_slack_ns,0.070453
sfb_m1,max_delays_ns,8
sfb_m1,period_ns,8.333
sfb_m1,power_mw,39.2944
sfb_m1,setup_slack_ns,1.0327
sfb_m1,synth_cells,30299
sfb_m1,timed_endpoints,20450
sfb_m1,wire_length_um,2.09335e+06
sfb_t8,bench_cycles,9379
sfb_t8,bench_latency_cycles,49
sfb_t8,bench_output_samples,3384
sfb_t8,bench_window_cycles,6768
sfb_t8,cell_area_um2,625692
sfb_t8,core_area_um2,4.16234e+06
sfb_t8,cycles_per_output,2
sfb_t8,die_area_um2,4.25783e+06
sfb_t8,excepted_endpoints,352
sfb_t8,exceptions,11
sfb_t8,hold_slack_ns,0.081814
sfb_t8,max_delays_ns,8
sfb_t8,period_ns,8.333
sfb_t8,power_mw,45.1401
sfb_t8,setup_slack_ns,1.06984
sfb_t8,synth_cells,34212
sfb_t8,timed_endpoints,21529
sfb_t8,wire_length_um,2.39665e+06
sfb_t8_eco,bench_cycles,9379
sfb_t8_eco,bench_latency_cycles,49
sfb_t8_eco,bench_output_samples,3384
sfb_t8_eco,bench_window_cycles,6768
sfb_t8_eco,cell_area_um2,625692
sfb_t8_eco,core_area_um2,4.16234e+06
sfb_t8_eco,cycles_per_output,2
sfb_t8_eco,die_area_um2,4.25783e+06
sfb_t8_eco,excepted_endpoints,352
sfb_t8_eco,exceptions,11
sfb_t8_eco,hold_slack_ns,0.081814
sfb_t8_eco,max_delays_ns,8
sfb_t8_eco,period_ns,8.333
sfb_t8_eco,power_mw,45.1463
sfb_t8_eco,setup_slack_ns,1.06984
sfb_t8_eco,synth_cells,34212
sfb_t8_eco,timed_endpoints,21529
sfb_t8_eco,wire_length_um,2.39971e+06
