# Clock trees

source [file join [file dirname [info script]] stage.tcl]

open_stage place

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]

# Follow a clock net back through buffers and inverters to its port or gate
proc clock_source {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
            return "[$inst getName]/[[$driver getMTerm] getName]"
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Take the macros' clock pins off their nets
# The tree builder would give the macros a tree of their own, whose arrival
# differs from the registers'; they are hung on the register tree afterwards.
set macro_clocks {}
foreach macro [instances_of $macro_masters] {
    foreach iterm [$macro getITerms] {
        if {![regexp {clk$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        lappend macro_clocks [list $iterm [clock_source $net] $net]
        $iterm disconnect
    }
}
puts "Took [llength $macro_clocks] macro clock pins off their nets"

# Build the trees of core_clk, cfg_clk and dma_clk
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_sink_slew $clock_sink_slew

# Hang each macro clock pin on the nearest leaf of its own clock
# A leaf is a net from a tree buffer to register clock pins.
set leaves {}
set leaf_nets {}
foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
        dict set leaf_nets [$net getName] $net
    }
}
dict for {name net} $leaf_nets {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} continue
    dict lappend leaves [clock_source $net] [list $net {*}[$driver getLocation]]
}
# Each macro takes a leaf of its own where it can, and that leaf's buffer is
# sized up for the pin's load.
set taken {}
set leaf_master [[ord::get_db] findMaster $macro_leaf_buffer]
foreach entry $macro_clocks {
    lassign $entry iterm source old_net
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach leaf [expr {[dict exists $leaves $source] ? [dict get $leaves $source] : {}}] {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y) + ([dict exists $taken [$net getName]] ? 1e9 : 0)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "No leaf of $source for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    $iterm connect $best
    dict set taken [$best getName] 1
    foreach pin [$best getITerms] {
        if {[$pin isOutputSignal]} {
            [$pin getInst] swapMaster $leaf_master
        }
    }
}
puts "Hung [llength $macro_clocks] macro clock pins on the nearest leaves"

# Time the port budgets from the built trees, then repair
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
puts "Clock trees built, before repair:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1

repair_timing -setup
repair_timing -hold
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
