name,figure,value
sfb,bench_cycles,9379
sfb,bench_latency_cycles,46
sfb,bench_output_samples,3384
sfb,bench_window_cycles,6768
sfb,cell_area_um2,606382
sfb,core_area_um2,3.69662e+06
sfb,cycles_per_output,2
sfb,die_area_um2,3.78631e+06
sfb,excepted_endpoints,352
sfb,exceptions,11
sfb,hold_slack_ns,0.020504
sfb,max_delays_ns,8
sfb,period_ns,8.333
sfb,power_mw,64.1398
sfb,setup_slack_ns,0.919178
sfb,synth_cells,31055
sfb,timed_endpoints,20202
sfb,wire_length_um,2.11019e+06
