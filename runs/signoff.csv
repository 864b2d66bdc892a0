name,figure,value
mimo_det,bench_latency_cycles,33
mimo_det,bench_symbol_cycles,4093
mimo_det,cell_area_um2,1.46305e+06
mimo_det,core_area_um2,3.65307e+06
mimo_det,die_area_um2,3.73807e+06
mimo_det,excepted_endpoints,14
mimo_det,exceptions,6
mimo_det,hold_slack_ns,-0.07372
mimo_det,max_delays_ns,6.667
mimo_det,period_ns,6.6665
mimo_det,power_mw,44.4102
mimo_det,setup_slack_ns,-1.25918
mimo_det,synth_cells,118505
mimo_det,timed_endpoints,39285
mimo_det,wire_length_um,4.98968e+06
