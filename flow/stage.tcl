# Shared steps of the layout stages

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads
file mkdir $flow_dir

proc read_libraries {} {
    define_corners {*}[dict keys $::liberty_files]
    dict for {corner files} $::liberty_files {
        foreach liberty $files {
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
}

proc read_timing {} {
    read_constraints
    source $::platform/setRC.tcl
    set_dont_use $::dont_use_cells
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
