# Placement

source [file join [file dirname [info script]] stage.tcl]

open_stage scan_stitch

set_routing_layers -signal $signal_layers -clock $clock_layers

# Buffer every port that switches, as sign-off asks, and keep the buffers
# through the repairs
set_opt_config -keep_port_buffers 1
buffer_ports

# Place again for timing from the places before stitching, now with the chains
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement

# Repair slew, load and fanout, then legalize
repair_design
detailed_placement
improve_placement
estimate_parasitics -placement
puts "Placed, before setup repair:"
report_worst_slack -max -digits 1
report_tns -digits 1

# Repair setup on placed wires, clocks still ideal, then legalize again
# At the default price of area the repair stopped with 40% of the cell area
# still free and 561 ends failing (run record "Placement at high repair
# effort"). A higher price, more rounds and closing the ends within reach
# took the same placement from -70 ps to +11 ps for 0.4% of area.
set_effort high
set_opt_config -area_per_period 10 -close_reachable 1
repair_timing -setup
detailed_placement
check_placement -verbose

# Report timing on placed wires
estimate_parasitics -placement
puts "Placed, after setup repair:"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -format end > $flow_dir/place_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $flow_dir/place_paths.rpt
report_design_area
report_failing_paths

# Route a copy globally for congestion, leaving the placement as it is
check_routability -allow_congestion -report_file $flow_dir/place_congestion.rpt

save_stage place
