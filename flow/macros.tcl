# Macro placement

source [file join [file dirname [info script]] stage.tcl]

open_stage scan_swap

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

proc microns {value} {
    expr {$value / double($::dbu)}
}

# Find the ring macros by partition and lane
set ring {}
foreach inst [instances_of fakeram_256x64] {
    if {![regexp {gen_part[^[:alnum:]]*(\d+)[^[:alnum:]]*u_partition[^[:alnum:]]*gen_lane[^[:alnum:]]*(\d+)} [$inst getName] -> partition lane]} {
        error "Ring macro [$inst getName] has no partition and lane in its name"
    }
    dict set ring $lane $partition $inst
}

# Find the scoreboard macros by bank and way
set tags {}
foreach inst [instances_of fakeram7_256x32] {
    if {![regexp {gen_bank[^[:alnum:]]*(\d+)[^[:alnum:]]*gen_way[^[:alnum:]]*(\d+)} [$inst getName] -> bank way]} {
        error "Scoreboard macro [$inst getName] has no bank and way in its name"
    }
    dict set tags $bank $way $inst
}

# Find the transaction table
set slot_table [instances_of fakeregfile_64x64]
if {[llength $slot_table] != 1 || ![regexp {u_barrier[^[:alnum:]]*u_slot_table} [[lindex $slot_table 0] getName]]} {
    error "Expected one transaction table under u_barrier, found [llength $slot_table]"
}
set slot_table [lindex $slot_table 0]

if {[dict size $ring] != 8 || [dict size $tags] != 2} {
    error "Expected 8 ring lanes and 2 scoreboard banks, found [dict size $ring] and [dict size $tags]"
}

# List each row's facing pairs from west to east
# Scoreboard bank 0 and lanes 0 to 3 stand in the north row, bank 1 and
# lanes 4 to 7 in the south row. The bank sits at the west end, beside the
# ingest that inserts into it, and each lane's four partitions stand together.
proc row_pairs {tags bank ring lanes} {
    set pairs {}
    lappend pairs [list [dict get $tags $bank 0] [dict get $tags $bank 1]]
    lappend pairs [list [dict get $tags $bank 2] [dict get $tags $bank 3]]
    foreach lane $lanes {
        lappend pairs [list [dict get $ring $lane 0] [dict get $ring $lane 1]]
        lappend pairs [list [dict get $ring $lane 2] [dict get $ring $lane 3]]
    }
    return $pairs
}
set north [row_pairs $tags 0 $ring {0 1 2 3}]
set south [row_pairs $tags 1 $ring {4 5 6 7}]

# Measure a row: macros back to back, one channel inside each pair
proc row_width {pairs} {
    set width 0.0
    foreach pair $pairs {
        foreach inst $pair {
            set width [expr {$width + [microns [[$inst getMaster] getWidth]]}]
        }
        set width [expr {$width + $::channel_width}]
    }
    return $width
}

# Place a row flush with a core edge
# The west macro of a pair is mirrored (MY), so both pin edges face the
# channel between them. The row is centred on the core and starts on a site.
proc place_row {pairs y} {
    set width [row_width $pairs]
    set x [expr {$::core_llx + ($::core_urx - $::core_llx - $width) / 2}]
    set x [expr {$::core_llx + $::site_width * round(($x - $::core_llx) / $::site_width)}]
    foreach pair $pairs {
        lassign $pair west east
        set west_width [microns [[$west getMaster] getWidth]]
        set east_width [microns [[$east getMaster] getWidth]]
        place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY
        set channel_x [expr {$x + $west_width}]
        set x [expr {$channel_x + $::channel_width}]
        place_macro -macro_name [$east getName] -location [list $x $y] -orientation R0
        set height [microns [[$east getMaster] getHeight]]
        # Keep global placement out of the channel, for the pin escapes; the
        # blockage is soft, so hold buffers can still be legalized into it.
        create_blockage -region [list $channel_x $y $x [expr {$y + $height}]] -soft
        set x [expr {$x + $east_width}]
    }
    puts [format "Row at y %.3f: %.2f um of macros and channels" $y $width]
}

set macro_height [microns [[[lindex $north 0 0] getMaster] getHeight]]
place_row $north [expr {$core_ury - $macro_height}]
place_row $south $core_lly

# Place the transaction table in the band, west of the middle
# Its pins face west, and its origin sits on an M4 track like the rows'.
set slot_width [microns [[$slot_table getMaster] getWidth]]
set slot_height [microns [[$slot_table getMaster] getHeight]]
set slot_x [expr {$core_llx + $site_width * round($slot_table_x_share * ($core_urx - $core_llx) / $site_width)}]
set slot_y [expr {($core_lly + $core_ury - $slot_height) / 2}]
set slot_y [expr {$outline_step * round($slot_y / $outline_step)}]
place_macro -macro_name [$slot_table getName] -location [list $slot_x $slot_y] -orientation R0

# Report the macros as placed
foreach inst [instances_of $macro_masters] {
    set box [$inst getBBox]
    puts [format "%-60s %-4s %9.3f %9.3f" [$inst getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}

save_stage macros
