name,figure,value
pdec,bench_cycles_per_mb,32
pdec,bench_latency_cycles,7
pdec,cell_area_um2,9527.87
pdec,core_area_um2,35129.9
pdec,die_area_um2,36667.5
pdec,excepted_endpoints,4558
pdec,exceptions,15
pdec,hold_slack_ns,0.005808
pdec,max_delays_ns,12.7777
pdec,period_ns,1.111
pdec,power_mw,57.1449
pdec,setup_slack_ns,0.068789
pdec,synth_cells,45323
pdec,timed_endpoints,44362
pdec,wire_length_um,489753
pdec_eco,bench_cycles_per_mb,32
pdec_eco,bench_latency_cycles,7
pdec_eco,cell_area_um2,9527.87
pdec_eco,core_area_um2,35129.9
pdec_eco,die_area_um2,36667.5
pdec_eco,excepted_endpoints,4562
pdec_eco,exceptions,15
pdec_eco,hold_slack_ns,0.005808
pdec_eco,max_delays_ns,12.7777
pdec_eco,period_ns,1.111
pdec_eco,power_mw,57.1461
pdec_eco,setup_slack_ns,0.068789
pdec_eco,synth_cells,45193
pdec_eco,timed_endpoints,44364
pdec_eco,wire_length_um,489943
