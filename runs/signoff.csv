name,figure,value
cnp,bench_cycles_per_beat,7.772
cnp,bench_cycles_per_sample,32
cnp,bench_latency_cycles,42
cnp,bench_latency_spread_cycles,0
cnp,cell_area_um2,540063
cnp,core_area_um2,1.55151e+06
cnp,die_area_um2,1.58675e+06
cnp,excepted_endpoints,5130
cnp,exceptions,12
cnp,hold_slack_ns,0.04664
cnp,max_delays_ns,7.5
cnp,period_ns,7.5
cnp,power_mw,21.5302
cnp,setup_slack_ns,0.509384
cnp,synth_cells,32850
cnp,timed_endpoints,27956
cnp,wire_length_um,1.89667e+06
cnp-rehearsal,bench_cycles_per_beat,7.784
cnp-rehearsal,bench_cycles_per_sample,32
cnp-rehearsal,bench_latency_cycles,42
cnp-rehearsal,bench_latency_spread_cycles,0
cnp-rehearsal,cell_area_um2,519227
cnp-rehearsal,core_area_um2,1.55151e+06
cnp-rehearsal,die_area_um2,1.58675e+06
cnp-rehearsal,excepted_endpoints,5154
cnp-rehearsal,exceptions,12
cnp-rehearsal,hold_slack_ns,0.025127
cnp-rehearsal,max_delays_ns,7.5
cnp-rehearsal,period_ns,7.5
cnp-rehearsal,power_mw,20.9507
cnp-rehearsal,setup_slack_ns,0.612683
cnp-rehearsal,synth_cells,32557
cnp-rehearsal,timed_endpoints,27968
cnp-rehearsal,wire_length_um,1.86097e+06
