# Timing ECO on the routed layout

source [file join [file dirname [info script]] stage.tcl]

# Time at sign-off's three corners
set layout_corners {slow typical fast}
open_stage route

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_constraints
set_extraction_rules_file $platform/rcx_patterns.rules
set block [ord::get_db_block]

# Report timing and limits on extracted wires
proc report_eco {title} {
    extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
    puts "$title:"
    foreach corner $::layout_corners {
        puts [format "  %-8s setup %8.1f ps  hold %8.1f ps" $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    report_check_types -max_slew -max_capacitance -violators
}

# Note each cell's master before the repair
proc cell_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER}} continue
        dict set masters [$inst getName] [$master getName]
    }
    return $masters
}

report_eco "Routed, before the ECO"
set before [cell_masters]

# Free the rows that the fillers hold
remove_fillers

# Size cells first, then let buffers in, for setup, hold, slew and load
# Sign-off read hold at FF 7.7 ps worse than this stage's extraction at one
# end, whose capture clock comes from a clock gate over a long leaf wire, and
# at most 5.6 ps worse at the other 110,687 ends (run record "Hold
# correlation of the ECO"), so the ECO pads every end below 9 ps.
set eco_hold_margin 9
# Sign-off read the short revision's setup 0.4 ps worse than this stage at
# release 1.0, and its worst paths are the ingest ports' CRC terms, so the
# ECO keeps 5 ps of setup in hand.
set eco_setup_margin 5
set hold_args [list -hold_margin $eco_hold_margin -hold_missed_only]
repair_routed_timing -rounds 2 -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
    -repair_args {-sequence size} -hold_args $hold_args \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
repair_routed_timing -rounds 2 -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin -hold_args $hold_args \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules]

# Fill the rows again and join every cell to the supplies
filler_placement $filler_cells
global_connect

# Count what the router leaves
detailed_route -check_only -output_drc $flow_dir/eco_drc.rpt
check_placement -verbose

# List the cells that the ECO added, removed or resized
set after [cell_masters]
set changes [open $flow_dir/eco_changes.tsv w]
puts $changes "change\tinstance\tbefore\tafter"
set counts {added 0 removed 0 resized 0}
dict for {name master} $after {
    if {![dict exists $before $name]} {
        puts $changes "added\t$name\t\t$master"
        dict incr counts added
    } elseif {[dict get $before $name] ne $master} {
        puts $changes "resized\t$name\t[dict get $before $name]\t$master"
        dict incr counts resized
    }
}
dict for {name master} $before {
    if {![dict exists $after $name]} {
        puts $changes "removed\t$name\t$master\t"
        dict incr counts removed
    }
}
close $changes
puts [format "ECO: %d cells added, %d removed, %d resized (eco_changes.tsv)" \
    [dict get $counts added] [dict get $counts removed] [dict get $counts resized]]

# Save before extraction, which drops the router's patches
save_stage eco
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v

# Report timing on extracted wires
report_eco "Routed, after the ECO"
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/eco_electrical.rpt
report_checks -path_delay max -group_path_count 20 -format end > $flow_dir/eco_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $flow_dir/eco_paths.rpt
report_checks -path_delay min -group_path_count 5 > $flow_dir/eco_hold_paths.rpt
report_design_area
