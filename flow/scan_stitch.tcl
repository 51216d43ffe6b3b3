# Scan stitching

source [file join [file dirname [info script]] stage.tcl]

open_stage global_place

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set domains {core_clk cfg_clk dma_clk}
set chain_file $flow_dir/scan_chains.tsv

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
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[regexp {^ICG} $master]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            break
        }
    }
    return ""
}

# Sort the scan flops by clock domain, with their places
set members {}
foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock ni $domains} {
        error "[$inst getName] has no clock port of its own (found '$clock')"
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
        error "[$inst getName] is stitched already"
    }
    lassign [$inst getLocation] x y
    dict lappend members $clock [list $inst $x $y]
}

# Find the scan ports
set scan_in {}
set scan_out {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        dict set scan_in $index $bterm
    } elseif {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
        dict set scan_out $index $bterm
    }
}
set available [dict size $scan_in]
if {[dict size $scan_out] != $available} {
    error "$available scan inputs but [dict size $scan_out] scan outputs"
}

# Give each domain its least number of chains, and the spare scan ports to core_clk
# The shift constraints number the chains in this order: core_clk, cfg_clk, dma_clk.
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

# The output net of a flop, made if it has none
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan_out"]
        $iterm connect $net
    }
    return $net
}

# The net of a port, made if it has none
proc port_net {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [$bterm getBlock] [$bterm getName]]
        $bterm connect $net
    }
    return $net
}

# Order each domain by place
# Each chain takes a strip of the domain's flops by x, runs north through
# the strip's west half and back south through its east half, so that both
# of its ends lie near the scan pins on the south edge.
set orders {}
foreach clock $domains {
    set count [dict get $chains $clock]
    if {!$count} continue
    set flops [lsort -integer -index 1 [dict get $members $clock]]
    set size [expr {([llength $flops] + $count - 1) / $count}]
    for {set strip 0} {$strip < $count} {incr strip} {
        set part [lrange $flops [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]
        set half [expr {([llength $part] + 1) / 2}]
        set north [lsort -integer -index 2 [lrange $part 0 [expr {$half - 1}]]]
        set south [lsort -integer -decreasing -index 2 [lrange $part $half end]]
        set order [lmap flop [concat $north $south] { lindex $flop 0 }]
        # Move a synchronizer's first stage off the chain's end, one place back
        if {[llength $order] > 1 && [regexp {rst_sync[^[:alnum:]]+first_stage} [[lindex $order end] getName]]} {
            set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
        }
        lappend orders [list $clock $order]
    }
}

# Stitch each chain from scan_in to scan_out
# A buffer beside the last flop drives scan_out, so that the wire to the pin
# hangs on no functional net. Every scan flop's output is QN, so each flop
# inverts the shifted data once.
set buffer_master [$db findMaster $scan_out_buffer]
set old_drivers {}
set chain_list [open $chain_file w]
puts $chain_list "chain\tdomain\tlength\tinversions\tfirst\tlast"
set chain 0
foreach entry $orders {
    lassign $entry clock order
    set net [port_net [dict get $scan_in $chain]]
    foreach flop $order {
        [$flop findITerm SI] connect $net
        set net [output_net $flop]
    }

    set out_net [port_net [dict get $scan_out $chain]]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend old_drivers [$iterm getInst]
            $iterm disconnect
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    $buffer setLocation {*}[[lindex $order end] getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net

    set length [llength $order]
    puts $chain_list [join [list $chain $clock $length $length [[lindex $order 0] getName] [[lindex $order end] getName]] \t]
    incr chain
}
close $chain_list

# Remove the cells that held the scan outputs before, once they drive nothing
set removed 0
while {[llength $old_drivers]} {
    set next {}
    foreach inst [lsort -unique $old_drivers] {
        set loaded 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
                set loaded 1
            }
        }
        if {$loaded} continue
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend inputs [$iterm getNet]
            }
        }
        set outputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend outputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        incr removed
        foreach net $outputs {
            if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                odb::dbNet_destroy $net
            }
        }
        foreach net [lsort -unique $inputs] {
            if {[llength [$net getBTerms]]} continue
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend next [$iterm getInst]
                } else {
                    incr loads
                }
            }
            if {!$loads && ![llength [$net getITerms]]} {
                odb::dbNet_destroy $net
            }
        }
    }
    set old_drivers $next
}
puts "Removed $removed cells that held the scan outputs"

# Report the chains by domain
foreach clock $domains {
    set lengths {}
    foreach entry $orders {
        if {[lindex $entry 0] eq $clock} {
            lappend lengths [llength [lindex $entry 1]]
        }
    }
    set count [expr {[dict exists $members $clock] ? [llength [dict get $members $clock]] : 0}]
    puts [format "%-8s %6d flops in %3d chains, %d to %d flops each" $clock $count [llength $lengths] \
        [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]]
}
puts "Stitched $chain chains, listed in $chain_file"

save_stage scan_stitch
