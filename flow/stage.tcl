# Shared steps of the layout stages

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads
file mkdir $flow_dir

proc read_libraries {} {
    define_corners {*}$::layout_corners
    foreach corner $::layout_corners {
        foreach liberty [dict get $::liberty_files $corner] {
            read_liberty -corner $corner $liberty
        }
    }
}

# Read the constraints, with the scan enable left free and the scan ports timed
# Repairs then buffer the enable's tree for slew and pad the shift paths,
# from scan_in too, for hold; sign-off's modes hold the enable by case
# analysis and time the scan ports in shift.
proc read_constraints {} {
    read_sdc $::sdc_file
    unset_case_analysis [get_ports scan_en]
    unset_path_exceptions -from [get_ports {scan_in[*]}]
    unset_path_exceptions -to [get_ports {scan_out[*]}]
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        add_port_hold_margin
    }
}

# Raise the hold uncertainty at the registers behind the inputs
# Sign-off times the port budgets from a reference register of its own
# choice, and read hold there up to 15 ps worse than the layout's timing did
# (run record "Hold cells by class"). The margin holds in the layout only.
proc add_port_hold_margin {} {
    set inputs [get_ports -quiet $::port_hold_inputs]
    set clock_pins {}
    foreach pin [get_fanout -from $inputs -endpoints_only] {
        set cell [get_cells -of_objects $pin]
        set clock_pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
        if {$clock_pin ne ""} {
            lappend clock_pins $clock_pin
        }
    }
    if {![llength $clock_pins]} {
        error "No registers behind the inputs $::port_hold_inputs"
    }
    set_clock_uncertainty -hold [expr {$::clock_hold_uncertainty + $::port_hold_margin}] [lsort -unique $clock_pins]
    puts "Hold margin of $::port_hold_margin ps at [llength [lsort -unique $clock_pins]] registers behind the inputs"
}

proc read_timing {} {
    read_constraints
    source $::platform/setRC.tcl
    set_dont_use $::dont_use_cells
    unset_dont_use $::hold_cells
}

# Open the database that an earlier stage saved
proc open_stage {previous} {
    read_libraries
    read_db $::flow_dir/$previous.odb
    read_timing
}

# Save the database and a DEF for the open tools
proc save_stage {name} {
    puts "Saving $name"
    write_db $::flow_dir/$name.odb
    write_def $::flow_dir/$name.def
}

# Instances whose master is one of the given names
proc instances_of {masters} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $masters} {
            lappend found $inst
        }
    }
    return $found
}
