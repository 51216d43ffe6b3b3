# Pin placement

source [file join [file dirname [info script]] stage.tcl]

open_stage pdn

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Gather the bits of each port, lowest first
set bits {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
        dict lappend bits $base [list $index $name]
    } else {
        dict lappend bits $name [list 0 $name]
    }
}
proc ports {args} {
    set names {}
    foreach base $args {
        if {![dict exists $::bits $base]} {
            error "No port $base"
        }
        foreach bit [lsort -integer -index 0 [dict get $::bits $base]] {
            lappend names [lindex $bit 1]
        }
    }
    return $names
}
proc lane {base lane} {
    lrange [ports $base] [expr {64 * $lane}] [expr {64 * $lane + 63}]
}

# Free tracks of each layer, in microns
proc tracks {layer axis} {
    set grid [$::block findTrackGrid [$::tech findLayer $layer]]
    set places [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    lmap place $places { expr {$place / double($::dbu)} }
}
set free {}
foreach layer $side_pin_layers {
    dict set free $layer [tracks $layer y]
}
dict set free $north_south_pin_layer [tracks $north_south_pin_layer x]

# Take the free track nearest to a place
proc take_track {layer place} {
    set places [dict get $::free $layer]
    set at [lsearch -real -sorted -bisect $places $place]
    set best -1
    foreach candidate [list $at [expr {$at + 1}]] {
        if {$candidate < 0 || $candidate >= [llength $places]} continue
        if {$best < 0 || abs([lindex $places $candidate] - $place) < abs([lindex $places $best] - $place)} {
            set best $candidate
        }
    }
    if {$best < 0} {
        error "No free $layer track near $place"
    }
    dict set ::free $layer [lreplace $places $best $best]
    lindex $places $best
}

# Place a west or east edge from top to bottom
# The pins share the window evenly and alternate between the two layers.
proc place_side {edge names} {
    set top [expr {$::side_pin_top_share * $::base_die_height}]
    set bottom $::side_pin_bottom_gap
    set step [expr {($top - $bottom) / [llength $names]}]
    set x [expr {$edge eq "west" ? 0.0 : $::die_width}]
    set index 0
    foreach name $names {
        set layer [lindex $::side_pin_layers [expr {$index % [llength $::side_pin_layers]}]]
        set y [take_track $layer [expr {$top - ($index + 0.5) * $step}]]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        incr index
    }
    puts [format "%s edge: %d pins from %.3f to %.3f um, %.3f um apart" $edge [llength $names] $bottom $top $step]
}

# Place pins along the north or south edge from a starting x, one step apart
proc place_run {edge names start step} {
    set y [expr {$edge eq "south" ? 0.0 : $::die_height}]
    set x $start
    foreach name $names {
        set x_track [take_track $::north_south_pin_layer $x]
        place_pin -pin_name $name -layer $::north_south_pin_layer -location [list $x_track $y] -force_to_die_boundary
        set x [expr {$x + $step}]
    }
}

# West: ingest lanes 0 to 3, pass-through, lanes 4 to 7, completion
set west [ports ing_tvalid ing_tlast ing_tready]
foreach m {0 1 2 3} {
    lappend west {*}[lane ing_tdata $m]
}
lappend west {*}[ports pt_in]
foreach m {4 5 6 7} {
    lappend west {*}[lane ing_tdata $m]
}
lappend west {*}[ports cpl_valid cpl_ready cpl_tag cpl_status]
place_side west $west

# East: log control, lanes 0 to 3 of both masters, pass-through, lanes 4 to 7, home control
set controls {awvalid awready awid awaddr awlen wvalid wready wlast bvalid bready bid bresp}
set east [ports {*}[lmap signal $controls { string cat log_ $signal }]]
foreach m {0 1 2 3} {
    lappend east {*}[lane log_wdata $m] {*}[lane home_wdata $m]
}
lappend east {*}[ports pt_out]
foreach m {4 5 6 7} {
    lappend east {*}[lane log_wdata $m] {*}[lane home_wdata $m]
}
lappend east {*}[ports {*}[lmap signal $controls { string cat home_ $signal }]]
place_side east $east

# North: lookup above scoreboard bank 0
set bank_west $die_width
set bank_east 0.0
foreach inst [instances_of fakeram7_256x32] {
    if {![regexp {gen_bank[^[:alnum:]]*0[^[:alnum:]]} [$inst getName]]} continue
    set box [$inst getBBox]
    set bank_west [expr {min($bank_west, [$box xMin] / double($dbu))}]
    set bank_east [expr {max($bank_east, [$box xMax] / double($dbu))}]
}
set lookup [ports lkp_valid lkp_key lkp_ready lkp_rsp_valid lkp_rsp_blocked]
set step [expr {($bank_east - $bank_west) / [llength $lookup]}]
place_run north $lookup [expr {$bank_west + $step / 2}] $step
puts [format "north edge: %d pins from %.3f to %.3f um" [llength $lookup] $bank_west $bank_east]

# South: core_clk in the middle, registers to the west, scan to the east
set middle [expr {$die_width / 2}]
place_run south [ports core_clk] $middle $south_pin_pitch
set west_of_clock [ports core_rst_n cfg_clk cfg_rst_n csr_awvalid csr_awready csr_awaddr csr_wvalid csr_wready \
    csr_wdata csr_wstrb csr_bvalid csr_bready csr_bresp csr_arvalid csr_arready csr_araddr csr_rvalid csr_rready \
    csr_rdata csr_rresp]
set east_of_clock [ports dma_clk dma_rst_n scan_en]
foreach scan_in [ports scan_in] scan_out [ports scan_out] {
    if {[llength $east_of_clock] < 3 + 2 * $south_scan_east} {
        lappend east_of_clock $scan_in $scan_out
    } else {
        lappend west_of_clock $scan_in $scan_out
    }
}
place_run south $west_of_clock [expr {$middle - $south_pin_pitch}] [expr {-$south_pin_pitch}]
# Close the pitch where the scan pins would run past the core's east end
set east_room [expr {$die_width - $core_margin - $middle - $south_pin_pitch}]
set east_pitch [expr {min($south_pin_pitch, $east_room / [llength $east_of_clock])}]
place_run south $east_of_clock [expr {$middle + $south_pin_pitch}] $east_pitch
puts [format "south edge: %d pins, core_clk at %.3f um" [expr {1 + [llength $west_of_clock] + [llength $east_of_clock]}] $middle]

# Check that every port has a place
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "[llength $unplaced] ports without a place, such as [lrange $unplaced 0 4]"
}

save_stage pins
