name,figure,value
lce-base,bench_ingest_beats_per_kcycle,941.2
lce-base,bench_lookup_latency_cycles,3
lce-base,cell_area_um2,31555.9
lce-base,core_area_um2,104845
lce-base,die_area_um2,107831
lce-base,hold_slack_ns,-0.00041
lce-base,period_ns,0.851
lce-base,power_mw,299.003
lce-base,setup_slack_ns,0.020411
lce-base,synth_cells,129693
lce-base,wire_length_um,2.37515e+06
