name,figure,value
cnp,bench_cycles_per_beat,7.772
cnp,bench_cycles_per_sample,32
cnp,bench_latency_cycles,42
cnp,bench_latency_spread_cycles,0
cnp,cell_area_um2,536228
cnp,core_area_um2,1.55151e+06
cnp,die_area_um2,1.58675e+06
cnp,excepted_endpoints,5168
cnp,exceptions,12
cnp,hold_slack_ns,0.035353
cnp,max_delays_ns,7.5
cnp,period_ns,7.5
cnp,power_mw,21.3265
cnp,setup_slack_ns,0.532145
cnp,synth_cells,32986
cnp,timed_endpoints,27995
cnp,wire_length_um,1.88909e+06
cnp-rehearsal,bench_cycles_per_beat,7.772
cnp-rehearsal,bench_cycles_per_sample,32
cnp-rehearsal,bench_latency_cycles,42
cnp-rehearsal,bench_latency_spread_cycles,0
cnp-rehearsal,cell_area_um2,536228
cnp-rehearsal,core_area_um2,1.55151e+06
cnp-rehearsal,die_area_um2,1.58675e+06
cnp-rehearsal,excepted_endpoints,5168
cnp-rehearsal,exceptions,12
cnp-rehearsal,hold_slack_ns,0.035353
cnp-rehearsal,max_delays_ns,7.5
cnp-rehearsal,period_ns,7.5
cnp-rehearsal,power_mw,21.3276
cnp-rehearsal,setup_slack_ns,0.532138
cnp-rehearsal,synth_cells,32986
cnp-rehearsal,timed_endpoints,27995
cnp-rehearsal,wire_length_um,1.88952e+06
