name,figure,value
lce-base,bench_ingest_beats_per_kcycle,941.3
lce-base,bench_lookup_latency_cycles,3
lce-base,cell_area_um2,32616.3
lce-base,core_area_um2,104845
lce-base,die_area_um2,107831
lce-base,excepted_endpoints,232
lce-base,exceptions,8
lce-base,hold_slack_ns,0.003714
lce-base,max_delays_ns,0.851
lce-base,period_ns,0.851
lce-base,power_mw,301.013
lce-base,setup_slack_ns,0.010725
lce-base,synth_cells,134641
lce-base,timed_endpoints,225260
lce-base,wire_length_um,2.40752e+06
lce-short,bench_ingest_beats_per_kcycle,941.1
lce-short,bench_lookup_latency_cycles,3
lce-short,cell_area_um2,32519.3
lce-short,core_area_um2,96130
lce-short,die_area_um2,103505
lce-short,excepted_endpoints,232
lce-short,exceptions,8
lce-short,hold_slack_ns,0.004231
lce-short,max_delays_ns,0.851
lce-short,period_ns,0.851
lce-short,power_mw,300.066
lce-short,setup_slack_ns,0.005089
lce-short,synth_cells,133296
lce-short,timed_endpoints,225176
lce-short,wire_length_um,2.39543e+06
