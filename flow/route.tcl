# Detailed routing

source [file join [file dirname [info script]] stage.tcl]

open_stage grt

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_constraints
set_extraction_rules_file $platform/rcx_patterns.rules

# Route globally again for the guides, then in detail
global_route -congestion_report_file $flow_dir/route_congestion.rpt
detailed_route -output_drc $flow_dir/route_drc.rpt -droute_end_iter $route_iterations

# Repair on extracted wires, route the changes and extract again
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
    -hold_args [list -hold_margin $routed_hold_margin -hold_missed_only] \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules]

# Fill the rows and join the fillers to the supplies
filler_placement $filler_cells
global_connect

# Count what the router leaves
detailed_route -check_only -output_drc $flow_dir/route_drc_final.rpt
check_placement -verbose

# Save before extraction, which drops the router's patches
save_stage route

# Report timing on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
puts "Routed, extracted:"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/route_electrical.rpt
report_checks -path_delay max -group_path_count 20 -format end > $flow_dir/route_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $flow_dir/route_paths.rpt
report_checks -path_delay min -group_path_count 5 > $flow_dir/route_hold_paths.rpt
report_design_area
