name,figure,value
cnp,bench_cycles_per_beat,7.784
cnp,bench_cycles_per_sample,32
cnp,bench_latency_cycles,42
cnp,bench_latency_spread_cycles,0
cnp,cell_area_um2,519227
cnp,core_area_um2,1.55151e+06
cnp,die_area_um2,1.58675e+06
cnp,excepted_endpoints,5154
cnp,exceptions,12
cnp,hold_slack_ns,0.025127
cnp,max_delays_ns,7.5
cnp,period_ns,7.5
cnp,power_mw,20.9501
cnp,setup_slack_ns,0.612683
cnp,synth_cells,32557
cnp,timed_endpoints,27968
cnp,wire_length_um,1.86086e+06
cnp-clip,bench_cycles_per_beat,7.784
cnp-clip,bench_cycles_per_sample,32
cnp-clip,bench_latency_cycles,42
cnp-clip,bench_latency_spread_cycles,0
cnp-clip,cell_area_um2,519227
cnp-clip,core_area_um2,1.55151e+06
cnp-clip,die_area_um2,1.58675e+06
cnp-clip,excepted_endpoints,5154
cnp-clip,exceptions,12
cnp-clip,hold_slack_ns,0.025127
cnp-clip,max_delays_ns,7.5
cnp-clip,period_ns,7.5
cnp-clip,power_mw,20.9521
cnp-clip,setup_slack_ns,0.525512
cnp-clip,synth_cells,32850
cnp-clip,timed_endpoints,27968
cnp-clip,wire_length_um,1.86239e+06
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
