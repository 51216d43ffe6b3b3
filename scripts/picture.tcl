# Layout picture

set platform $::env(PLATFORM_DIR)
set def_file $::env(PICTURE_DEF)
set image $::env(PICTURE_PNG)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef] {
    read_lef $lef
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $def_file

# Show the cells, macros and pins, without wires, taps or names
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Shade the placement density, which shows at a small size where single
# cells would not, or show the wires of a routed layout
if {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES)} {
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
} else {
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    gui::set_heatmap Placement GridX 4
    gui::set_heatmap Placement GridY 4
    gui::set_heatmap Placement rebuild
}

puts "Writing $image"
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }]
gui::fit
save_image -area $area -width 1000 $image
if {![file exists $image]} {
    puts stderr "No picture was written"
    exit 1
}
exit
