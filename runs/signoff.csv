name,figure,value
mimo_det,bench_latency_cycles,35
mimo_det,bench_symbol_cycles,4093
mimo_det,cell_area_um2,1.43408e+06
mimo_det,core_area_um2,3.56368e+06
mimo_det,die_area_um2,3.64764e+06
mimo_det,excepted_endpoints,12
mimo_det,exceptions,6
mimo_det,hold_slack_ns,0.038776
mimo_det,max_delays_ns,6.667
mimo_det,period_ns,6.6665
mimo_det,power_mw,35.3491
mimo_det,setup_slack_ns,0.065913
mimo_det,synth_cells,123712
mimo_det,timed_endpoints,42782
mimo_det,wire_length_um,5.04816e+06
