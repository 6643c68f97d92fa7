name,figure,value
pdec,bench_cycles_per_mb,32
pdec,bench_latency_cycles,7
pdec,cell_area_um2,9349.67
pdec,core_area_um2,35129.9
pdec,die_area_um2,36667.5
pdec,excepted_endpoints,4250
pdec,exceptions,15
pdec,hold_slack_ns,0.005294
pdec,max_delays_ns,12.7777
pdec,period_ns,1.111
pdec,power_mw,55.9458
pdec,setup_slack_ns,0.077421
pdec,synth_cells,45123
pdec,timed_endpoints,43703
pdec,wire_length_um,481675
