name,figure,value
pdec,bench_cycles_per_mb,32
pdec,bench_latency_cycles,7
pdec,cell_area_um2,9498.32
pdec,core_area_um2,35129.9
pdec,die_area_um2,36667.5
pdec,excepted_endpoints,4492
pdec,exceptions,15
pdec,hold_slack_ns,0.005273
pdec,max_delays_ns,12.7777
pdec,period_ns,1.111
pdec,power_mw,57.0821
pdec,setup_slack_ns,0.109757
pdec,synth_cells,45326
pdec,timed_endpoints,44183
pdec,wire_length_um,489721
pdec_eco,bench_cycles_per_mb,32
pdec_eco,bench_latency_cycles,7
pdec_eco,cell_area_um2,9498.32
pdec_eco,core_area_um2,35129.9
pdec_eco,die_area_um2,36667.5
pdec_eco,excepted_endpoints,4496
pdec_eco,exceptions,15
pdec_eco,hold_slack_ns,0.005273
pdec_eco,max_delays_ns,12.7777
pdec_eco,period_ns,1.111
pdec_eco,power_mw,57.0827
pdec_eco,setup_slack_ns,0.109757
pdec_eco,synth_cells,45267
pdec_eco,timed_endpoints,44185
pdec_eco,wire_length_um,489940
