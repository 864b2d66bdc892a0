name,figure,value
mimo_det,bench_latency_cycles,33
mimo_det,bench_symbol_cycles,4093
mimo_det,cell_area_um2,1.51568e+06
mimo_det,core_area_um2,3.65307e+06
mimo_det,die_area_um2,3.73807e+06
mimo_det,excepted_endpoints,8
mimo_det,exceptions,6
mimo_det,hold_slack_ns,-0.105941
mimo_det,max_delays_ns,6.667
mimo_det,period_ns,6.6665
mimo_det,power_mw,45.5435
mimo_det,setup_slack_ns,-1.59735
mimo_det,synth_cells,141105
mimo_det,timed_endpoints,39282
mimo_det,wire_length_um,5.24202e+06
