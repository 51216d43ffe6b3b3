# Floorplan

source [file join [file dirname [info script]] stage.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
read_libraries
read_verilog $netlist
link_design $top
read_timing

# Measure the synthesized standard cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set synthesized_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set synthesized_area [expr {$synthesized_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "Synthesized standard-cell area %.1f um2" $synthesized_area]

# Size the core
# core area = (macro area + placed cell area) / utilization, width = 2 x height
if {[info exists ::env(PLACED_CELL_AREA)]} {
    set placed_area $::env(PLACED_CELL_AREA)
} else {
    set placed_area [expr {$synthesized_area * $cell_growth}]
}
set core_area [expr {($macro_area + $placed_area) / $target_utilization}]
set core_height [expr {$outline_step * round(sqrt($core_area / $aspect) / $outline_step)}]
set core_width [expr {$aspect * $core_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "Placed cell area %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $placed_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

save_stage floorplan
