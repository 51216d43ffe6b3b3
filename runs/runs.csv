run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
first_placement_xor_trees,07a579e+,placement,-215.4,-401041,-5.2,0,,54980,149316
first_placement_rebuilt,07a579e+,placement,-179.2,-398440,-5.2,0,,54942,149948
first_synthesis,07a579e+,synthesis,-38,,,,,48972,132486
first_placement,07a579e+,placement,-192.1,-376033,-6.0,0,,54968,149268
port_strips_off,291c709+,placement,-67.4,-947,-3.6,0,,54983,146211
port_strips,291c709+,placement,-12.2,-164,-3.2,0,,55252,147764
clock_tree_first,291c709+,clock tree,1.0,0,9.4,,,57026,161406
global_route_first,291c709+,global route,2.9,0,8.1,0,,57474,165532
placement_default_effort,80432db-,placement,-70.1,-11892,3.6,0,,55313,
placement_effort,80432db-,placement,11.5,0,3.6,0,,55291,147476
synthesis,1b35d49,synthesis,-231,,,,,49039,129734
placement,1b35d49,placement,12.7,0,0.0,0,,55187,146488
clock_tree,b2f4916,clock tree,2.5,0,4.8,,,57041,159544
global_route,b2f4916,global route,13.9,0,2.7,0,,57433,163413
route_first,b3756c1,routing,28.8,0,8.8,0,0,57778,
route_scan_free,0bc6cbb,routing,30.3,0,0.5,0,0,57961,169201
route_corners,6324bec,routing,2.2,0,0.0,0,0,60483,202195
route_scan_ports,1647b68,routing,2.7,0,0.0,0,0,59983,196694
route,db6c01f,routing,0.5,0,0.1,0,0,60878,205776
hold_a,26df39b+,routing,11.0,0,15.1,0,0,,215499
hold_b,26df39b+,routing,10.4,0,3.5,0,0,,183426
hold_d,6208652,routing,15.0,0,3.1,0,0,57071,168280
hold_d_short,6208652,routing,8.7,0,3.0,0,0,56871,166985
hold_e,6d844d4,eco,15.0,0,6.0,0,0,57220,170838
hold_e_short,6d844d4,eco,9.0,0,6.0,0,0,57042,169913
signoff_base,6208652,signoff,20.4,0,-0.4,0,0,57071,168280
ir_slot_1p8,c9c4ada,eco,10.6,0,6.0,0,0,,
ir_slot_0p9,59b7780,eco,14.1,0,6.1,0,0,,
signoff_base_2,398d124,eco,14.1,0,6.1,0,0,57528,
scan_margin_base,951ab08,eco,10.4,0,6.0,0,0,57704,
scan_margin_short,951ab08,eco,13.3,0,6.0,0,0,57534,
slack-951ab08,951ab08,signoff-slack-partial,23.6,,1.2,,,,
short-slack-ir,951ab08,signoff-slack-ir-partial,12.9,,1.4,,,,
short-layout,951ab08,signoff-layout-partial-stopped,,,,,,,
signoff-base-3,be66caf,signoff,23.6,,1.2,0,0,,
short-drc,951ab08,signoff-drc-routing-partial,,,,,0,,
short-elec,951ab08,signoff-electrical-partial,,,,,,,
signoff-short-1,b5a58ac,signoff,12.9,,1.4,0,0,,
release-base,67861c9,signoff-release,23.6,,1.2,0,0,,
release-short,17e4966,signoff-release,12.9,,1.4,0,0,,
repaired_base,b96f6b4,eco,10.7,0,6.1,0,0,57621,
repaired_short,b96f6b4,eco,10.3,0,5.9,0,0,57933,
signoff_repaired_base,30f6e59,signoff,17.9,,2.0,0,0,,
throughput_base,7af4bac,eco,10.5,0,6.0,0,0,57849,
throughput_short,7af4bac,eco,5.8,0,1.3,0,0,58166,
hold9_base,d7e010d,eco,10.4,0,9.0,0,0,58093,
hold9_short,d7e010d,eco,5.8,0,1.5,0,0,58427,
signoff_throughput_base,d7e010d,signoff,16.3,,3.9,0,0,,
signoff_throughput_short,d7e010d,signoff,5.1,,4.2,0,0,,
synth_below_four,dc40eef,synthesis,,,,,,,
rtl_checks_below_four_base,dc40eef,signoff-function-logic-partial,,,,,,,
rtl_checks_below_four_short,dc40eef,signoff-function-logic-partial,,,,,,,
synth_two_lengths,fcc32bf,synthesis,-358.2,-464689,,,,49709,134682
two_lengths_base,fcc32bf,placement,0.1,0,6.9,,,56484,
two_lengths_short,fcc32bf,placement,16.6,0,6.4,,,56210,
two_lengths_base,fcc32bf,eco,13.7,0,9.1,0,0,58542,
two_lengths_short,fcc32bf,eco,10.8,0,9.1,0,0,58871,
signoff_two_lengths_base_killed,fcc32bf,signoff-killed,,,,,,,
signoff_two_lengths_short_slack_ir,fcc32bf,signoff-slack-ir-partial,25.5,,4.3,,,,
signoff_two_lengths_base_lost,fcc32bf,signoff-no-verdict,,,,,,,
signoff_two_lengths_base,fcc32bf,signoff,10.7,,3.7,0,0,,
signoff_two_lengths_short_stopped,fcc32bf,signoff-stopped,25.5,,4.3,,,,
