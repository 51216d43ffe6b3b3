# Floorplan and scan check

source [file join [file dirname [info script]] .. flow config.tcl]

set def_file $::env(CHECK_DEF)
set failures 0

proc verdict {name ok detail} {
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr ::failures
    }
}

proc microns {value} {
    expr {$value / double($::dbu)}
}

# Read the layout
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
read_def $def_file
puts "Checking $def_file"

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_height [microns [$die dy]]
set core_llx [microns [$core xMin]]
set core_lly [microns [$core yMin]]
set core_urx [microns [$core xMax]]
set core_ury [microns [$core yMax]]
set core_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]

# Sort the instances
set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# Utilization of the core
set used 0.0
foreach inst [concat $macros $cells] {
    set master [$inst getMaster]
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {$used / $core_area}]
verdict utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "%.1f%% of %.0f um2 (target %.0f%%, within %.0f points)" [expr {100 * $utilization}] $core_area \
    [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]

# Every instance placed, standard cells clear of the macro halos
set unplaced 0
set in_halo {}
foreach inst $cells {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
verdict placed [expr {$unplaced == 0}] "$unplaced of [llength $cells] cells unplaced"
foreach macro $macros {
    set box [$macro getBBox]
    set x1 [expr {[$box xMin] - round($macro_halo_x * $dbu)}]
    set y1 [expr {[$box yMin] - round($macro_halo_y * $dbu)}]
    set x2 [expr {[$box xMax] + round($macro_halo_x * $dbu)}]
    set y2 [expr {[$box yMax] + round($macro_halo_y * $dbu)}]
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMin] < $x2 && [$rbox xMax] > $x1 && [$rbox yMin] < $y2 && [$rbox yMax] > $y1} {
            lappend in_halo "[$row getName] at [$macro getName]"
        }
    }
}
verdict halos [expr {[llength $in_halo] == 0}] \
    "[llength $in_halo] rows inside a macro halo ($macro_halo_x x $macro_halo_y um) [lrange $in_halo 0 2]"

# Macros: inside the core, no overlaps, unrotated or mirrored, on grid and track
set grid_step [$tech getManufacturingGrid]
set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set bad_orient {}
set bad_grid {}
set bad_track {}
set outside {}
foreach macro $macros {
    set box [$macro getBBox]
    if {[$macro getOrient] ni {R0 MY}} {
        lappend bad_orient "[$macro getName] [$macro getOrient]"
    }
    if {[$box xMin] % $grid_step || [$box yMin] % $grid_step} {
        lappend bad_grid [$macro getName]
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside [$macro getName]
    }
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin_box [$iterm getBBox]
        set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        if {[lsearch -integer -sorted $m4_tracks $centre] < 0} {
            lappend bad_track "[$macro getName]/[[$iterm getMTerm] getName]"
        }
    }
}
set overlaps {}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend overlaps "[[lindex $macros $i] getName] [[lindex $macros $j] getName]"
        }
    }
}
verdict macro_count [expr {[llength $macros] == 41}] "[llength $macros] macros (41 expected)"
verdict macro_orientation [expr {[llength $bad_orient] == 0}] "[llength $bad_orient] not R0 or MY [lrange $bad_orient 0 2]"
verdict macro_grid [expr {[llength $bad_grid] == 0}] "[llength $bad_grid] off the [microns $grid_step] um grid"
verdict macro_tracks [expr {[llength $bad_track] == 0}] "[llength $bad_track] signal pins off the M4 tracks [lrange $bad_track 0 2]"
verdict macro_inside [expr {[llength $outside] == 0}] "[llength $outside] outside the core [lrange $outside 0 2]"
verdict macro_overlap [expr {[llength $overlaps] == 0}] "[llength $overlaps] overlapping pairs [lrange $overlaps 0 1]"

# Macro rows: which edge each macro stands on
set row_faults {}
set lane_spans {}
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    set master [[$macro getMaster] getName]
    set edge ""
    if {$master eq "fakeram_256x64" && [regexp {gen_lane[^[:alnum:]]*(\d+)} $name -> lane]} {
        set edge [expr {$lane < 4 ? "north" : "south"}]
        dict lappend lane_spans $lane [list [$box xMin] [$box xMax]]
    } elseif {$master eq "fakeram7_256x32" && [regexp {gen_bank[^[:alnum:]]*(\d+)} $name -> bank]} {
        set edge [expr {$bank == 0 ? "north" : "south"}]
        dict lappend lane_spans bank$bank [list [$box xMin] [$box xMax]]
    } elseif {$master eq "fakeregfile_64x64"} {
        set middle [expr {([$core xMin] + [$core xMax]) / 2}]
        if {[$box xMax] > $middle || [$box yMin] <= [$core yMin] || [$box yMax] >= [$core yMax]} {
            lappend row_faults "$name is not in the band west of the middle"
        }
        continue
    } else {
        lappend row_faults "$name is not a known macro"
        continue
    }
    if {$edge eq "north" && [$box yMax] != [$core yMax]} {
        lappend row_faults "$name is not flush with the north core edge"
    }
    if {$edge eq "south" && [$box yMin] != [$core yMin]} {
        lappend row_faults "$name is not flush with the south core edge"
    }
}
verdict macro_rows [expr {[llength $row_faults] == 0}] "[llength $row_faults] misplaced [lrange $row_faults 0 1]"

# Each lane's four macros, and each bank's, stand together in their row
set apart {}
dict for {group spans} $lane_spans {
    set spans [lsort -integer -index 0 $spans]
    for {set i 1} {$i < [llength $spans]} {incr i} {
        set gap [microns [expr {[lindex $spans $i 0] - [lindex $spans [expr {$i - 1}] 1]}]]
        if {$gap > $channel_width + 0.5} {
            lappend apart "$group ($gap um gap)"
        }
    }
}
verdict lane_groups [expr {[llength $apart] == 0}] "[llength $apart] groups split [lrange $apart 0 2]"

# Pin edges face a channel whose far side is another macro's pin edge
set facing_faults {}
foreach macro $macros {
    if {[[$macro getMaster] getName] eq "fakeregfile_64x64"} continue
    set box [$macro getBBox]
    set pins_east [expr {[$macro getOrient] eq "MY"}]
    set found 0
    foreach other $macros {
        if {$other eq $macro} continue
        set obox [$other getBBox]
        if {[$obox yMin] != [$box yMin]} continue
        set other_pins_east [expr {[$other getOrient] eq "MY"}]
        if {$pins_east && !$other_pins_east} {
            set gap [microns [expr {[$obox xMin] - [$box xMax]}]]
        } elseif {!$pins_east && $other_pins_east} {
            set gap [microns [expr {[$box xMin] - [$obox xMax]}]]
        } else {
            continue
        }
        if {$gap > 0 && abs($gap - $channel_width) < 0.5} {
            set found 1
        }
    }
    if {!$found} {
        lappend facing_faults [$macro getName]
    }
}
verdict facing_pairs [expr {[llength $facing_faults] == 0}] \
    "[llength $facing_faults] macros whose pins face no $channel_width um channel [lrange $facing_faults 0 1]"

# Channel blockages
set channels 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr channels
    }
}
verdict channel_blockages [expr {$channels >= 20}] "$channels soft blockages over the 20 channels"

# Pins: side, layer and height
proc pin_side {box} {
    set die $::die
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}
proc expected_side {name} {
    if {[regexp {^(ing_|cpl_|pt_in)} $name]} { return west }
    if {[regexp {^(log_|home_|pt_out)} $name]} { return east }
    if {[regexp {^lkp_} $name]} { return north }
    return south
}
set base_height $base_die_height
set side_limit [expr {min($side_pin_limit_share * $base_height, $side_pin_edge_share * $die_height)}]
set wrong_side {}
set wrong_layer {}
set too_high {}
set place {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend wrong_side "$name (no pin)"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set side [pin_side $box]
    dict set place $name [list $side [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    if {$side ne [expected_side $name]} {
        lappend wrong_side "$name on $side"
    }
    if {$side in {west east} && $layer ni $side_pin_layers} {
        lappend wrong_layer "$name on $layer"
    }
    if {$side in {north south} && $layer ne $north_south_pin_layer} {
        lappend wrong_layer "$name on $layer"
    }
    if {$side in {west east} && [microns [$box yMax]] > $side_limit} {
        lappend too_high "$name at [microns [$box yMax]]"
    }
}
verdict pin_sides [expr {[llength $wrong_side] == 0}] "[llength $wrong_side] ports off their edge [lrange $wrong_side 0 2]"
verdict pin_layers [expr {[llength $wrong_layer] == 0}] "[llength $wrong_layer] on other layers [lrange $wrong_layer 0 2]"
verdict pin_heights [expr {[llength $too_high] == 0}] \
    [format "%d west or east pins above %.3f um (%.1f%% of the base die height %.3f um, or %.0f%% of this one's) %s" \
    [llength $too_high] $side_limit [expr {100 * $side_pin_limit_share}] $base_height [expr {100 * $side_pin_edge_share}] [lrange $too_high 0 2]]

# Lane order: lanes 0 to 3 above the pass-through, lanes 4 to 7 below
proc heights {pattern} {
    set found {}
    dict for {name where} $::place {
        if {[string match $pattern $name]} {
            lappend found [lindex $where 2]
        }
    }
    return $found
}
set order_faults {}
foreach {bus pass} {ing_tdata pt_in log_wdata pt_out home_wdata pt_out} {
    set pass_heights [heights "$pass\\\[*"]
    set pass_low [tcl::mathfunc::min {*}$pass_heights]
    set pass_high [tcl::mathfunc::max {*}$pass_heights]
    set previous_low inf
    foreach lane {0 1 2 3 4 5 6 7} {
        set lane_heights {}
        for {set bit [expr {64 * $lane}]} {$bit < 64 * $lane + 64} {incr bit} {
            lappend lane_heights [lindex [dict get $place "$bus\[$bit\]"] 2]
        }
        set low [tcl::mathfunc::min {*}$lane_heights]
        set high [tcl::mathfunc::max {*}$lane_heights]
        if {$lane < 4 && $low < $pass_high} {
            lappend order_faults "$bus lane $lane below the pass-through"
        }
        if {$lane >= 4 && $high > $pass_low} {
            lappend order_faults "$bus lane $lane above the pass-through"
        }
        if {$high > $previous_low} {
            lappend order_faults "$bus lane $lane out of order"
        }
        set previous_low $low
    }
}
verdict lane_order [expr {[llength $order_faults] == 0}] "[llength $order_faults] faults [lrange $order_faults 0 2]"

# core_clk in the middle of the south edge, lookup above scoreboard bank 0
set die_middle [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set clock_x [lindex [dict get $place core_clk] 1]
verdict core_clk_middle [expr {abs($clock_x - $die_middle) < 1.0}] [format "core_clk at x %.3f, middle %.3f" $clock_x $die_middle]
set bank0 [dict get $lane_spans bank0]
set bank_west [microns [tcl::mathfunc::min {*}[lmap span $bank0 { lindex $span 0 }]]]
set bank_east [microns [tcl::mathfunc::max {*}[lmap span $bank0 { lindex $span 1 }]]]
set stray {}
dict for {name where} $place {
    if {[string match lkp_* $name] && ([lindex $where 1] < $bank_west || [lindex $where 1] > $bank_east)} {
        lappend stray $name
    }
}
verdict lookup_pins [expr {[llength $stray] == 0}] \
    [format "%d lookup pins outside bank 0 (%.2f to %.2f um) %s" [llength $stray] $bank_west $bank_east [lrange $stray 0 2]]

# Routing layers: no signal layer above M7, and no supply wiring on M8 or M9
set top_level [[$tech findLayer M7] getRoutingLevel]
set layer_faults {}
foreach range [list $signal_layers $clock_layers] {
    lassign [split $range -] low high
    if {[[$tech findLayer $high] getRoutingLevel] > $top_level || [[$tech findLayer $low] getRoutingLevel] < 1} {
        lappend layer_faults "range $range"
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
                lappend layer_faults "[$net getName] on [$layer getName]"
                break
            }
        }
    }
}
verdict routing_layers [expr {[llength $layer_faults] == 0}] \
    "signals $signal_layers, clocks $clock_layers, [llength $layer_faults] faults [lrange $layer_faults 0 2]"

# Scan: every flop a scan flop, its enable on scan_en
proc source_of {net} {
    # Follow buffers and inverters back to the driving port or cell pin,
    # counting the inverters on the way
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] $inversions]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [list none "" 0]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            incr inversions
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^ICG} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [list pin "[$inst getName]/[[$driver getMTerm] getName]" $inversions]
        }
        if {$net eq "NULL"} {
            return [list none "" 0]
        }
    }
    return [list none "" 0]
}
set plain_flops {}
set loose_enables {}
set flops {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF|^DHL|^DLL} $master]} {
        lappend plain_flops "[$inst getName] ($master)"
    }
    if {[regexp {^SDF} $master]} {
        lappend flops $inst
        set enable [[$inst findITerm SE] getNet]
        if {$enable eq "NULL"} {
            lappend loose_enables [$inst getName]
            continue
        }
        lassign [source_of $enable] kind where inversions
        if {$kind ne "port" || $where ne "scan_en" || $inversions % 2} {
            lappend loose_enables [$inst getName]
        }
    }
}
verdict scan_flops [expr {[llength $plain_flops] == 0}] "[llength $flops] scan flops, [llength $plain_flops] others [lrange $plain_flops 0 2]"
verdict scan_enables [expr {[llength $loose_enables] == 0}] "[llength $loose_enables] scan enables not on scan_en [lrange $loose_enables 0 2]"

# The scan_en tree: buffers and inverters only, no net over the fanout limit
set tree_nets [list [[$block findBTerm scan_en] getNet]]
set tree_cells 0
set widest 0
set wide_nets {}
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
    set net [lindex $tree_nets $index]
    set fanout 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr fanout
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
            incr tree_cells
            lappend tree_nets [[$inst findITerm Y] getNet]
        }
    }
    set widest [expr {max($widest, $fanout)}]
    if {$fanout > $scan_enable_fanout} {
        lappend wide_nets "[$net getName] ($fanout)"
    }
}
verdict scan_enable_tree [expr {[llength $wide_nets] == 0}] \
    "$tree_cells buffers and inverters, widest net $widest loads (at most $scan_enable_fanout) [lrange $wide_nets 0 2]"

# Scan chain list
# Each line names a chain, its clock domain, its length, the inversions
# between scan_in and scan_out, and its first and last flop.
set list_file [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : "$::env(FLOW_DIR)/scan_chains.tsv"}]
set listed {}
set list_faults {}
if {![file exists $list_file]} {
    lappend list_faults "no chain list $list_file"
} else {
    set handle [open $list_file]
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle
    if {[lindex $lines 0] ne "chain\tdomain\tlength\tinversions\tfirst\tlast"} {
        lappend list_faults "unexpected header in $list_file"
    }
    foreach line [lrange $lines 1 end] {
        set fields [split $line \t]
        lassign $fields chain domain length inversions first last
        if {[llength $fields] != 6 || ![string is digit -strict $chain] || ![string is digit -strict $length] \
            || ![string is digit -strict $inversions] || [dict exists $listed $chain]} {
            lappend list_faults "unparsed line '$line'"
            continue
        }
        dict set listed $chain [list $domain $length $inversions $first $last]
    }
}
puts "Read [dict size $listed] chains from $list_file"

# Chains as both modes' constraints number them: core_clk, then cfg_clk, then dma_clk
set counts {}
foreach mode {func shift} {
    set sdc [file join [file dirname [info script]] .. constraints lce_$mode.sdc]
    set handle [open $sdc]
    set text [read $handle]
    close $handle
    if {![regexp -line {^set cfg_chains (\d+)$} $text -> cfg_chains] || ![regexp -line {^set dma_chains (\d+)$} $text -> dma_chains]} {
        error "No chain counts for cfg_clk and dma_clk in $sdc"
    }
    dict set counts "$cfg_chains $dma_chains" $mode
}
if {[dict size $counts] != 1} {
    error "The func and shift constraints give cfg_clk and dma_clk different chain counts: [dict keys $counts]"
}
set scan_ports 0
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[\d+\]$} [$bterm getName]]} {
        incr scan_ports
    }
}
set domain_faults {}
set count_faults {}
set length_faults {}
set end_faults {}
set core_chains [expr {$scan_ports - $cfg_chains - $dma_chains}]
for {set chain 0} {$chain < $scan_ports} {incr chain} {
    set expected [expr {$chain < $core_chains ? "core_clk" : ($chain < $core_chains + $cfg_chains ? "cfg_clk" : "dma_clk")}]
    if {![dict exists $listed $chain]} {
        lappend count_faults "chain $chain not listed"
        continue
    }
    lassign [dict get $listed $chain] domain length inversions first last
    if {$domain ne $expected} {
        lappend domain_faults "chain $chain listed on $domain, the constraints time it on $expected"
    }
    if {$length > $scan_chain_limit || $length == 0} {
        lappend length_faults "chain $chain listed with $length flops"
    }
    if {[regexp {rst_sync[^[:alnum:]]+first_stage} $last]} {
        lappend end_faults "chain $chain listed as ending on $last"
    }
}
if {[dict size $listed] != $scan_ports} {
    lappend count_faults "[dict size $listed] chains listed for $scan_ports scan ports"
}

# Trace each chain back from scan_out through the layout
set traced_faults {}
set stitched 0
set chain_flops 0
foreach inst $flops {
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
        incr stitched
    }
}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} continue
    set length 0
    set inversions 0
    set clocks {}
    set first ""
    set last ""
    set net [$bterm getNet]
    while {1} {
        lassign [source_of $net] kind where passed
        incr inversions $passed
        if {$kind eq "port"} {
            if {$where ne "scan_in\[$chain\]"} {
                lappend traced_faults "chain $chain starts at $where"
            }
            break
        }
        if {$kind ne "pin"} {
            lappend traced_faults "chain $chain is open"
            break
        }
        set inst [$block findInst [file dirname $where]]
        if {$inst eq "NULL" || ![regexp {^SDF} [[$inst getMaster] getName]] || [file tail $where] ne "QN"} {
            lappend traced_faults "chain $chain passes $where"
            break
        }
        if {$last eq ""} {
            set last [$inst getName]
        }
        set first [$inst getName]
        incr length
        incr inversions
        if {$length > 4 * $scan_chain_limit} {
            lappend traced_faults "chain $chain loops"
            break
        }
        dict set clocks [lindex [source_of [[$inst findITerm CLK] getNet]] 1] 1
        set net [[$inst findITerm SI] getNet]
    }
    incr chain_flops $length
    if {$length > $scan_chain_limit} {
        lappend length_faults "chain $chain has $length flops"
    }
    if {[regexp {rst_sync[^[:alnum:]]+first_stage} $last]} {
        lappend end_faults "chain $chain ends on $last"
    }
    if {![dict exists $listed $chain]} continue
    lassign [dict get $listed $chain] domain listed_length listed_inversions listed_first listed_last
    if {[dict keys $clocks] ne [list $domain]} {
        lappend domain_faults "chain $chain listed on $domain, its flops are on [dict keys $clocks]"
    }
    if {$length != $listed_length || $first ne $listed_first || $last ne $listed_last} {
        lappend traced_faults "chain $chain runs $length flops from $first to $last, listed $listed_length from $listed_first to $listed_last"
    }
    if {($inversions - $listed_inversions) % 2} {
        lappend traced_faults "chain $chain inverts $inversions times, listed $listed_inversions"
    }
}
verdict scan_chain_list [expr {[llength $list_faults] == 0 && [llength $count_faults] == 0}] \
    "[dict size $listed] chains listed for $scan_ports scan ports, [llength $list_faults] unread lines, [llength $count_faults] faults [lrange [concat $list_faults $count_faults] 0 2]"
verdict scan_chain_lengths [expr {[llength $length_faults] == 0}] \
    "at most $scan_chain_limit flops a chain, [llength $length_faults] faults [lrange $length_faults 0 2]"
verdict scan_chain_domains [expr {[llength $domain_faults] == 0}] \
    "$core_chains core_clk, $cfg_chains cfg_clk and $dma_chains dma_clk chains, [llength $domain_faults] faults [lrange $domain_faults 0 2]"
verdict scan_chain_ends [expr {[llength $end_faults] == 0}] \
    "no chain ends on a synchronizer's first stage, [llength $end_faults] faults [lrange $end_faults 0 2]"
verdict scan_chains [expr {[llength $traced_faults] == 0 && $stitched == [llength $flops] && $chain_flops == [llength $flops]}] \
    "$chain_flops of [llength $flops] flops on chains, $stitched stitched, [llength $traced_faults] faults against the list [lrange $traced_faults 0 2]"

if {$failures} {
    puts "Floorplan check: $failures failed"
    exit 1
}
puts "Floorplan check: all passed"
exit 0
