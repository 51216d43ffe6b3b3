# Clock trees

source [file join [file dirname [info script]] stage.tcl]

open_stage place

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]

# Build the trees of core_clk, cfg_clk and dma_clk
# The macros' clock pins stay on their nets, so that the tree builder counts
# their insertion delay and balances them with the registers. Hung on the
# register tree afterwards, the ring macros were clocked about 100 ps after
# the registers that drive them (run record "Hold cells by class").
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_sink_slew $clock_sink_slew -max_slew $clock_max_slew
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Mean clock arrival at the registers of a clock, at the slow corner
proc mean_register_arrival {clock} {
    set total 0.0
    set count 0
    foreach pin [get_pins -hierarchical */CLK] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1 || [get_property $clocks name] ne $clock} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival < -1e9} continue
        set total [expr {$total + $arrival}]
        incr count
    }
    if {$count == 0} {
        error "No registers on $clock"
    }
    expr {$total / $count}
}

# Delay cfg_clk's tree to core_clk's
# cfg_clk is core_clk divided outside the block with aligned edges, and the
# two trade data in the register file. The tree builder balances each tree
# alone, which left cfg_clk about 200 ps ahead of core_clk and cost hold
# buffers on every path between them.
set core_arrival [mean_register_arrival core_clk]
set cfg_arrival [mean_register_arrival cfg_clk]
puts [format "Mean arrival at the registers: core_clk %.1f ps, cfg_clk %.1f ps" $core_arrival $cfg_arrival]
set port_net [[$block findBTerm cfg_clk] getNet]
lassign [[lindex [$port_net getBTerms] 0] getFirstPinLocation] found port_x port_y
set delay_count 0
while {$core_arrival - $cfg_arrival > $clock_delay_step / 2} {
    if {$delay_count >= 64} {
        error "cfg_clk still [expr {$core_arrival - $cfg_arrival}] ps ahead after $delay_count delay buffers"
    }
    insert_buffer -net [$port_net getName] -buffer_cell $clock_delay_buffer \
        -buffer_name cfg_clk_delay -net_name cfg_clk_delay \
        -location [list [expr {$port_x / 1000.0}] [expr {$port_y / 1000.0 + 2.0}]]
    incr delay_count
    estimate_parasitics -placement
    set cfg_arrival [mean_register_arrival cfg_clk]
}
puts [format "Delayed cfg_clk by %d buffers: core_clk %.1f ps, cfg_clk %.1f ps" $delay_count $core_arrival $cfg_arrival]
detailed_placement

# Order each scan chain by clock leaf
# Flops on one leaf get their clock together, so a shift path between them
# needs no hold padding; stitched by place alone, most links crossed leaves
# and took hold buffers (run record "Hold cells by class"). Each chain keeps
# its flops, its first and its last; the leaves follow in the order in which
# the chain first reached them.
proc next_scan_flop {net} {
    set seen {}
    set nets [list $net]
    set found {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^SDF} $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|HB)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    return $found
}
set links_before 0
set links_after 0
set chain 0
while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
    set order {}
    set net [$port getNet]
    while {1} {
        set next [next_scan_flop $net]
        if {[llength $next] == 0} break
        if {[llength $next] > 1} {
            error "scan chain $chain forks after [llength $order] flops"
        }
        lappend order [lindex $next 0]
        set net [[[lindex $next 0] findITerm QN] getNet]
    }
    if {[llength $order] < 3} {
        incr chain
        continue
    }
    set leaf_flops {}
    foreach flop [lrange $order 1 end-1] {
        dict lappend leaf_flops [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set reordered [list [lindex $order 0]]
    dict for {leaf flops} $leaf_flops {
        lappend reordered {*}$flops
    }
    lappend reordered [lindex $order end]
    for {set index 1} {$index < [llength $order]} {incr index} {
        foreach list {order reordered} counter {links_before links_after} {
            set from [[[lindex [set $list] [expr {$index - 1}]] findITerm CLK] getNet]
            set to [[[lindex [set $list] $index] findITerm CLK] getNet]
            if {$from ne $to} {
                incr $counter
            }
        }
    }
    for {set index 1} {$index < [llength $reordered]} {incr index} {
        set flop [lindex $reordered $index]
        set driver [[[lindex $reordered [expr {$index - 1}]] findITerm QN] getNet]
        set si [$flop findITerm SI]
        if {[$si getNet] ne $driver} {
            $si disconnect
            $si connect $driver
        }
    }
    incr chain
}
puts "Ordered $chain scan chains by clock leaf: links across leaves $links_before before, $links_after after"

# Remove buffers that drive nothing now
set removed 1
set total 0
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} continue
        if {$output ne "NULL" && [$output getSigType] eq "CLOCK"} continue
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
        incr removed
        incr total
    }
}
puts "Removed $total buffers left without loads"

# Time the port budgets from the built trees, then repair
read_constraints
estimate_parasitics -placement
puts "Clock trees built, before repair:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1

repair_timing -setup
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
detailed_placement
check_placement -verbose

# Report timing with the trees
estimate_parasitics -placement
puts "Clock trees built, after repair:"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_skew -digits 1
report_clock_latency -digits 1 > $flow_dir/cts_latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/cts_electrical.rpt
report_checks -path_delay max -group_path_count 20 -format end > $flow_dir/cts_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $flow_dir/cts_paths.rpt
report_checks -path_delay min -group_path_count 5 > $flow_dir/cts_hold_paths.rpt
report_design_area

save_stage cts
