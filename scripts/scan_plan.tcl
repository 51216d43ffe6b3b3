# Scan chain plan

source [file join [file dirname [info script]] .. flow config.tcl]

set def_file $::env(PLAN_DEF)
set plan_file $::env(PLAN_TSV)
set domains {core_clk cfg_clk dma_clk}

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Follow a clock net back through buffers, inverters and clock gates to its port
proc clock_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[regexp {^ICG} $master]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            break
        }
    }
    return ""
}

# Sort the scan flops by clock domain
set members {}
foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock ni $domains} {
        error "[$inst getName] has no clock port of its own (found '$clock')"
    }
    lassign [$inst getLocation] x y
    dict lappend members $clock [list [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Give each domain its least number of chains, and any spare scan inputs to
# core_clk, as the shift constraints number them
set available 0
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[\d+\]$} [$bterm getName]]} {
        incr available
    }
}
set chains {}
set needed 0
foreach clock $domains {
    set count [expr {[dict exists $members $clock] ? [llength [dict get $members $clock]] : 0}]
    dict set chains $clock [expr {($count + $scan_chain_limit - 1) / $scan_chain_limit}]
    incr needed [dict get $chains $clock]
    puts [format "%-8s %6d flops, at least %d chains" $clock $count [dict get $chains $clock]]
}
if {$needed > $available} {
    error "The flops need $needed chains and the block has $available scan inputs: set SCAN_CHAINS to $needed"
}
dict incr chains core_clk [expr {$available - $needed}]

# Cut each domain into strips by x, and run each strip up and down in y
set plan [open $plan_file w]
puts $plan "chain\tclock\tposition\tflop\tx_um\ty_um"
set chain 0
foreach clock $domains {
    set flops [lsort -real -index 1 [dict get $members $clock]]
    set count [dict get $chains $clock]
    set size [expr {([llength $flops] + $count - 1) / $count}]
    for {set strip 0} {$strip < $count} {incr strip} {
        set order [lsort -real -index 2 [lrange $flops [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]]
        if {$strip % 2} {
            set order [lreverse $order]
        }
        # End no chain on a synchronizer's first stage
        if {[regexp {rst_sync[^[:alnum:]]+first_stage} [lindex $order end 0]] && [llength $order] > 1} {
            set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
        }
        set position 0
        foreach flop $order {
            puts $plan [format "%d\t%s\t%d\t%s\t%.3f\t%.3f" $chain $clock $position {*}$flop]
            incr position
        }
        puts [format "chain %2d  %-8s %4d flops" $chain $clock [llength $order]]
        incr chain
    }
}
close $plan
foreach clock $domains {
    set count [expr {[dict exists $members $clock] ? [llength [dict get $members $clock]] : 0}]
    puts [format "%-8s %6d flops, %3d chains (at least %d)" $clock $count [dict get $chains $clock] \
        [expr {($count + $scan_chain_limit - 1) / $scan_chain_limit}]]
}
puts "Plan written to $plan_file: $chain chains on $available scan inputs"
exit 0
