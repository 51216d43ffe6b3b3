# Global routing

source [file join [file dirname [info script]] stage.tcl]

open_stage cts

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_constraints

# Route every net globally
global_route -congestion_report_file $flow_dir/grt_congestion.rpt -verbose
if {![file exists $flow_dir/grt_congestion.rpt]} {
    # The router writes the report only where gcells overflow.
    set report [open $flow_dir/grt_congestion.rpt w]
    puts $report "Global routing left no gcell over its capacity."
    close $report
}

# Report timing on the global routes
estimate_parasitics -global_routing
puts "Globally routed, before repair:"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Repair on the global routes, then place and route the changes
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/grt_congestion_repaired.rpt
check_placement -verbose

estimate_parasitics -global_routing
puts "Globally routed, after repair:"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/grt_electrical.rpt
report_checks -path_delay max -group_path_count 20 -format end > $flow_dir/grt_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $flow_dir/grt_paths.rpt
report_checks -path_delay min -group_path_count 5 > $flow_dir/grt_hold_paths.rpt
report_design_area

save_stage grt
