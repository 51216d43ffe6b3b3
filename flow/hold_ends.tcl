# Hold slack of every end at FF, as the ECO stage reads it
#
# Opens the saved ECO database with the ECO's three corners, constraints and
# extraction, and writes one line for each timed end to $::env(HOLD_ENDS).
# scripts/hold_correlation compares these lines with sign-off's own.

source [file join [file dirname [info script]] stage.tcl]

set layout_corners {slow typical fast}
open_stage eco
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_constraints
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_checks -path_delay min -corner fast -group_path_count 1000000 -endpoint_path_count 1 \
    -format end > $::env(HOLD_ENDS)
puts "Hold ends at FF written to $::env(HOLD_ENDS)"
