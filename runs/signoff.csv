name,figure,value
pdec,bench_cycles_per_mb,32
pdec,bench_latency_cycles,7
pdec,cell_area_um2,9259.12
pdec,core_area_um2,35129.9
pdec,die_area_um2,36667.5
pdec,excepted_endpoints,7804
pdec,exceptions,14
pdec,hold_slack_ns,0.005058
pdec,max_delays_ns,12.9167
pdec,period_ns,1.25
pdec,power_mw,51.8001
pdec,setup_slack_ns,0.137056
pdec,synth_cells,44933
pdec,timed_endpoints,56926
pdec,wire_length_um,479197
