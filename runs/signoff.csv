name,figure,value
cnp,bench_cycles_per_beat,7.784
cnp,bench_cycles_per_sample,32
cnp,bench_latency_cycles,42
cnp,bench_latency_spread_cycles,0
cnp,cell_area_um2,504548
cnp,core_area_um2,1.55151e+06
cnp,die_area_um2,1.58675e+06
cnp,excepted_endpoints,5130
cnp,exceptions,12
cnp,hold_slack_ns,0.046741
cnp,max_delays_ns,7.5
cnp,period_ns,7.5
cnp,power_mw,19.5483
cnp,setup_slack_ns,0.495933
cnp,synth_cells,32557
cnp,timed_endpoints,27956
cnp,wire_length_um,1.83857e+06
