# Placement

source [file join [file dirname [info script]] stage.tcl]

open_stage pins

set_routing_layers -signal $signal_layers -clock $clock_layers

# Place for timing at the full clock
global_placement -timing_driven -density $place_density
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

# Route a copy globally for congestion, leaving the placement as it is
check_routability -allow_congestion -report_file $flow_dir/place_congestion.rpt

save_stage place
