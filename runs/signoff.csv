name,figure,value
lce-base,bench_ingest_beats_per_kcycle,941.2
lce-base,bench_lookup_latency_cycles,3
lce-base,cell_area_um2,31778.3
lce-base,core_area_um2,104845
lce-base,die_area_um2,107831
lce-base,excepted_endpoints,228
lce-base,exceptions,8
lce-base,hold_slack_ns,0.001173
lce-base,max_delays_ns,0.851
lce-base,period_ns,0.851
lce-base,power_mw,299.484
lce-base,setup_slack_ns,0.023632
lce-base,synth_cells,129693
lce-base,timed_endpoints,222056
lce-base,wire_length_um,2.37412e+06
