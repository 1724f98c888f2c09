name,figure,value
machakos_div,bench_cycles,714215
machakos_div,bench_pair_interval_cycles,95
machakos_div,bench_peak_end_ns,2.43277e+06
machakos_div,bench_peak_start_ns,1.67512e+06
machakos_div,bench_symbol_latency_cycles,104151
machakos_div,bench_symbol_latency_d511_cycles,150986
machakos_div,bench_symbol_latency_nominal_cycles,184201
machakos_div,cell_area_um2,1.00793e+06
machakos_div,core_area_um2,4.85484e+06
machakos_div,die_area_um2,5.0545e+06
machakos_div,excepted_endpoints,8
machakos_div,exceptions,8
machakos_div,hold_slack_ns,0.070043
machakos_div,max_delays_ns,12.6
machakos_div,period_ns,8.398
machakos_div,power_mw,61.6697
machakos_div,setup_slack_ns,0.129925
machakos_div,synth_cells,50636
machakos_div,timed_endpoints,32608
machakos_div,wire_length_um,4.29321e+06
