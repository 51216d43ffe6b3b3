# Global route congestion map

# The GUI stays open after an error in a script, so every error is caught
# here and ends the session. The GUI drops the exit status, so make judges
# the run by the map and the line "congestion: wrote" in the log.
if {[catch {
    source [file join [file dirname [info script]] .. flow config.tcl]
    set def_file $::env(CONGESTION_DEF)
    set map_file $::env(CONGESTION_MAP)
    set start [clock milliseconds]
    set_thread_count $::env(PICTURE_THREADS)

    # Read the slow corner and the constraints, which mark the clock nets
    foreach liberty [dict get $liberty_files slow] {
        read_liberty $liberty
    }
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach macro $macro_masters {
        read_lef $platform/lef/$macro.lef
    }
    read_def $def_file
    read_sdc $sdc_file
    puts "congestion: read $def_file in [expr {([clock milliseconds] - $start) / 1000}] s"

    # Drop the detailed wires, which the global router would take as
    # finished nets and as blockages
    set dropped 0
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {![$net isSpecial] && $wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr dropped
        }
    }
    puts "congestion: dropped the wires of $dropped nets"

    # Route every net globally
    set_routing_layers -signal $signal_layers -clock $clock_layers
    global_route -verbose
    puts "congestion: routed globally in [expr {([clock milliseconds] - $start) / 1000}] s"

    gui::dump_heatmap Routing $map_file
    puts "congestion: wrote $map_file"
} message]} {
    puts stderr "congestion: $message"
    exit 1
}
exit
