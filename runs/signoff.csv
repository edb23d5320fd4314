name,figure,value
sfb,bench_cycles,9379
sfb,bench_latency_cycles,49
sfb,bench_output_samples,3384
sfb,bench_window_cycles,6768
sfb,cell_area_um2,579146
sfb,core_area_um2,3.69662e+06
sfb,cycles_per_output,2
sfb,die_area_um2,3.78631e+06
sfb,excepted_endpoints,352
sfb,exceptions,11
sfb,hold_slack_ns,0.062166
sfb,max_delays_ns,8
sfb,period_ns,8.333
sfb,power_mw,39.4293
sfb,setup_slack_ns,1.00269
sfb,synth_cells,30456
sfb,timed_endpoints,20594
sfb,wire_length_um,2.13599e+06
sfb_135,bench_cycles,9617
sfb_135,bench_latency_cycles,49
sfb_135,bench_output_samples,3384
sfb_135,bench_window_cycles,6768
sfb_135,cell_area_um2,593115
sfb_135,core_area_um2,3.69662e+06
sfb_135,cycles_per_output,2
sfb_135,die_area_um2,3.78631e+06
sfb_135,excepted_endpoints,352
sfb_135,exceptions,11
sfb_135,hold_slack_ns,0.067941
sfb_135,max_delays_ns,7
sfb_135,period_ns,7.407
sfb_135,power_mw,43.6121
sfb_135,setup_slack_ns,0.152662
sfb_135,synth_cells,30725
sfb_135,timed_endpoints,20602
sfb_135,wire_length_um,2.09792e+06
sfb_135_eco,bench_cycles,9617
sfb_135_eco,bench_latency_cycles,49
sfb_135_eco,bench_output_samples,3384
sfb_135_eco,bench_window_cycles,6768
sfb_135_eco,cell_area_um2,593115
sfb_135_eco,core_area_um2,3.69662e+06
sfb_135_eco,cycles_per_output,2
sfb_135_eco,die_area_um2,3.78631e+06
sfb_135_eco,excepted_endpoints,352
sfb_135_eco,exceptions,11
sfb_135_eco,hold_slack_ns,0.067941
sfb_135_eco,max_delays_ns,7
sfb_135_eco,period_ns,7.407
sfb_135_eco,power_mw,43.621
sfb_135_eco,setup_slack_ns,0.152662
sfb_135_eco,synth_cells,30725
sfb_135_eco,timed_endpoints,20602
sfb_135_eco,wire_length_um,2.10215e+06
sfb_150,bench_cycles,9854
sfb_150,bench_latency_cycles,49
sfb_150,bench_output_samples,3384
sfb_150,bench_window_cycles,6768
sfb_150,cell_area_um2,659364
sfb_150,core_area_um2,4.16234e+06
sfb_150,cycles_per_output,2
sfb_150,die_area_um2,4.25783e+06
sfb_150,excepted_endpoints,352
sfb_150,exceptions,11
sfb_150,hold_slack_ns,0.063875
sfb_150,max_delays_ns,6.5
sfb_150,period_ns,6.666
sfb_150,power_mw,48.8512
sfb_150,setup_slack_ns,0.528453
sfb_150,synth_cells,31883
sfb_150,timed_endpoints,22565
sfb_150,wire_length_um,2.58716e+06
sfb_150_eco,bench_cycles,9854
sfb_150_eco,bench_latency_cycles,49
sfb_150_eco,bench_output_samples,3384
sfb_150_eco,bench_window_cycles,6768
sfb_150_eco,cell_area_um2,659364
sfb_150_eco,core_area_um2,4.16234e+06
sfb_150_eco,cycles_per_output,2
sfb_150_eco,die_area_um2,4.25783e+06
sfb_150_eco,excepted_endpoints,352
sfb_150_eco,exceptions,11
sfb_150_eco,hold_slack_ns,0.063859
sfb_150_eco,max_delays_ns,6.5
sfb_150_eco,period_ns,6.666
sfb_150_eco,power_mw,48.877
sfb_150_eco,setup_slack_ns,0.477116
sfb_150_eco,synth_cells,31883
sfb_150_eco,timed_endpoints,22565
sfb_150_eco,wire_length_um,2.60022e+06
sfb_eco,bench_cycles,9379
sfb_eco,bench_latency_cycles,49
sfb_eco,bench_output_samples,3384
sfb_eco,bench_window_cycles,6768
sfb_eco,cell_area_um2,579146
sfb_eco,core_area_um2,3.69662e+06
sfb_eco,cycles_per_output,2
sfb_eco,die_area_um2,3.78631e+06
sfb_eco,excepted_endpoints,352
sfb_eco,exceptions,11
sfb_eco,hold_slack_ns,0.062174
sfb_eco,max_delays_ns,8
sfb_eco,period_ns,8.333
sfb_eco,power_mw,39.4317
sfb_eco,setup_slack_ns,1.00269
sfb_eco,synth_cells,30456
sfb_eco,timed_endpoints,20594
sfb_eco,wire_length_um,2.13765e+06
sfb_eco_m1,bench_cycles,9379
sfb_eco_m1,bench_latency_cycles,49
sfb_eco_m1,bench_output_samples,3384
sfb_eco_m1,bench_window_cycles,6768
sfb_eco_m1,cell_area_um2,579146
sfb_eco_m1,core_area_um2,3.69662e+06
sfb_eco_m1,cycles_per_output,2
sfb_eco_m1,die_area_um2,3.78631e+06
sfb_eco_m1,excepted_endpoints,356
sfb_eco_m1,exceptions,11
sfb_eco_m1,hold_slack_ns,0.06215
sfb_eco_m1,max_delays_ns,8
sfb_eco_m1,period_ns,8.333
sfb_eco_m1,power_mw,39.4323
sfb_eco_m1,setup_slack_ns,1.00269
sfb_eco_m1,synth_cells,30465
sfb_eco_m1,timed_endpoints,20605
sfb_eco_m1,wire_length_um,2.14007e+06
sfb_m1,bench_cycles,9379
sfb_m1,bench_latency_cycles,49
sfb_m1,bench_output_samples,3384
sfb_m1,bench_window_cycles,6768
sfb_m1,cell_area_um2,579146
sfb_m1,core_area_um2,3.69662e+06
sfb_m1,cycles_per_output,2
sfb_m1,die_area_um2,3.78631e+06
sfb_m1,excepted_endpoints,356
sfb_m1,exceptions,11
sfb_m1,hold_slack_ns,0.062141
sfb_m1,max_delays_ns,8
sfb_m1,period_ns,8.333
sfb_m1,power_mw,39.4299
sfb_m1,setup_slack_ns,1.00269
sfb_m1,synth_cells,30380
sfb_m1,timed_endpoints,20605
sfb_m1,wire_length_um,2.13841e+06
sfb_t8,bench_cycles,9379
sfb_t8,bench_latency_cycles,49
sfb_t8,bench_output_samples,3384
sfb_t8,bench_window_cycles,6768
sfb_t8,cell_area_um2,633238
sfb_t8,core_area_um2,4.16234e+06
sfb_t8,cycles_per_output,2
sfb_t8,die_area_um2,4.25783e+06
sfb_t8,excepted_endpoints,352
sfb_t8,exceptions,11
sfb_t8,hold_slack_ns,0.084496
sfb_t8,max_delays_ns,8
sfb_t8,period_ns,8.333
sfb_t8,power_mw,45.0901
sfb_t8,setup_slack_ns,0.724151
sfb_t8,synth_cells,34539
sfb_t8,timed_endpoints,21684
sfb_t8,wire_length_um,2.41349e+06
sfb_t8_eco,bench_cycles,9379
sfb_t8_eco,bench_latency_cycles,49
sfb_t8_eco,bench_output_samples,3384
sfb_t8_eco,bench_window_cycles,6768
sfb_t8_eco,cell_area_um2,633238
sfb_t8_eco,core_area_um2,4.16234e+06
sfb_t8_eco,cycles_per_output,2
sfb_t8_eco,die_area_um2,4.25783e+06
sfb_t8_eco,excepted_endpoints,352
sfb_t8_eco,exceptions,11
sfb_t8_eco,hold_slack_ns,0.084496
sfb_t8_eco,max_delays_ns,8
sfb_t8_eco,period_ns,8.333
sfb_t8_eco,power_mw,45.0921
sfb_t8_eco,setup_slack_ns,0.724151
sfb_t8_eco,synth_cells,34539
sfb_t8_eco,timed_endpoints,21684
sfb_t8_eco,wire_length_um,2.4156e+06
