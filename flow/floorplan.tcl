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

# Report the outline of this revision
lassign $die_area die_llx die_lly die_urx die_ury
lassign $core_area core_llx core_lly core_urx core_ury
puts [format "Revision %s: die %.2f x %.2f um, core %.2f x %.2f um" $variant \
    [expr {$die_urx - $die_llx}] [expr {$die_ury - $die_lly}] [expr {$core_urx - $core_llx}] [expr {$core_ury - $core_lly}]]

initialize_floorplan -site $site -die_area $die_area -core_area $core_area
source $platform/openRoad/make_tracks.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

save_stage floorplan
