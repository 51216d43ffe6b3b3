# Global placement

source [file join [file dirname [info script]] stage.tcl]

open_stage pins

set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Follow a net through buffers and inverters to the flops whose data input it drives
# A flop with a synchronous reset or an enable is taken too: its data passes
# one cell whose output goes to data inputs alone.
proc data_flops {net} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^SDF} $master]} {
                    if {[[$iterm getMTerm] getName] eq "D"} {
                        lappend found $inst
                    }
                    continue
                }
                if {[regexp {^ICG} $master]} continue
                set pin [$inst findITerm Y]
                if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
                set output [$pin getNet]
                if {[regexp {^(BUF|HB|INV)} $master]} {
                    lappend next $output
                    continue
                }
                set loads {}
                foreach load [$output getITerms] {
                    if {![$load isInputSignal]} continue
                    if {![regexp {^SDF} [[[$load getInst] getMaster] getName]] || [[$load getMTerm] getName] ne "D"} {
                        set loads {}
                        break
                    }
                    lappend loads [$load getInst]
                }
                lappend found {*}$loads
            }
        }
        set nets $next
    }
    return $found
}

# Follow a net back through buffers and inverters to the flop that drives it
proc driving_flop {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^SDF} $master]} {
            return $driver
        }
        if {![regexp {^(BUF|HB|INV)} $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Find the flops that a port drives or that drive a port, by the port's edge
# The clock, reset, scan and AXI4-Lite ports on the south edge are left out,
# since their registers belong to the logic that they serve.
set edge_flops {west {} east {} north {}}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[regexp {^(ing_|cpl_|pt_in)} $name]} {
        set edge west
    } elseif {[regexp {^(log_|home_|pt_out)} $name]} {
        set edge east
    } elseif {[regexp {^lkp_} $name]} {
        set edge north
    } else {
        continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
        set flops [data_flops [$bterm getNet]]
    } else {
        set flops [driving_flop [$bterm getNet]]
    }
    foreach flop $flops {
        dict set edge_flops $edge [$flop getName] $flop
    }
}

# Bound the lookup strip by scoreboard bank 0, under the north row
set bank_west [$core xMax]
set bank_east [$core xMin]
set row_bottom [$core yMax]
foreach inst [instances_of fakeram7_256x32] {
    if {![regexp {gen_bank[^[:alnum:]]*0[^[:alnum:]]} [$inst getName]]} continue
    set box [$inst getBBox]
    set bank_west [expr {min($bank_west, [$box xMin])}]
    set bank_east [expr {max($bank_east, [$box xMax])}]
    set row_bottom [expr {min($row_bottom, [$box yMin])}]
}

# Keep each edge's port registers in a strip along that edge
# The regions bind only their own members, so other logic may share the strip.
set depth [expr {round($port_strip_depth * $dbu)}]
set halo [expr {round($macro_halo_y * $dbu)}]
dict set strips west [list [$core xMin] [$core yMin] [expr {[$core xMin] + $depth}] [$core yMax]]
dict set strips east [list [expr {[$core xMax] - $depth}] [$core yMin] [$core xMax] [$core yMax]]
dict set strips north [list $bank_west [expr {$row_bottom - $halo - $depth}] $bank_east [expr {$row_bottom - $halo}]]
dict for {edge flops} $edge_flops {
    if {![dict size $flops]} {
        error "No port registers found on the $edge edge"
    }
    set region [odb::dbRegion_create $block ${edge}_port_registers]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[dict get $strips $edge]
    set group [odb::dbGroup_create $region ${edge}_port_registers]
    dict for {name flop} $flops {
        $group addInst $flop
    }
    puts [format "%-5s strip %s um: %d port registers" $edge \
        [lmap value [dict get $strips $edge] { format %.2f [expr {$value / double($dbu)}] }] [dict size $flops]]
}

# Place for timing at the full clock
global_placement -timing_driven -density $place_density

save_stage global_place
