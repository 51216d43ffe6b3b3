# Hand-off views

source [file join [file dirname [info script]] stage.tcl]

set views_db $::env(VIEWS_DB)
set views_dir $::env(VIEWS_DIR)
set views_part $::env(VIEWS_PART)
if {$views_part ni [list layout {*}[dict keys $liberty_files]]} {
    error "views: VIEWS_PART is $views_part, not layout or one of the corners [dict keys $liberty_files]"
}
file mkdir $views_dir

proc check_written {path} {
    if {![file exists $path] || [file size $path] == 0} {
        error "views: $path is missing or empty"
    }
    puts "Wrote $path ([file size $path] bytes)"
}

if {$views_part eq "layout"} {
    read_db $views_db
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]

    # Write the abstract
    # Each layer in use is blocked over the whole die, so the top routes
    # nothing across the block and reaches its pins from outside alone.
    set lef $views_dir/$top.lef
    write_abstract_lef -bloat_occupied_layers $lef
    check_written $lef

    # Check the abstract's pins and obstructions
    set pins {}
    set obstructions {}
    set section ""
    set handle [open $lef]
    while {[gets $handle line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            PIN {
                set section [lindex $words 1]
                dict set pins $section {use "" shapes 0}
            }
            OBS {
                set section OBS
            }
            END {
                if {[lindex $words 1] eq $section} { set section "" }
            }
            USE {
                if {$section ni {"" OBS}} { dict set pins $section use [string trimright [lindex $words 1] ";"] }
            }
            LAYER {
                if {$section eq "OBS"} { lappend obstructions [lindex $words 1] }
            }
            RECT {
                if {$section ni {"" OBS}} { dict set pins $section shapes [expr {[dict get $pins $section shapes] + 1}] }
            }
        }
    }
    close $handle
    set faults {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![dict exists $pins $name]} {
            lappend faults "pin $name is missing"
        } elseif {[dict get $pins $name shapes] == 0} {
            lappend faults "pin $name has no shape"
        }
    }
    foreach use {POWER GROUND} {
        if {[llength [dict filter $pins script {name pin} {expr {[dict get $pin use] eq $use}}]] == 0} {
            lappend faults "no pin of use $use"
        }
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        if {$layer ni $obstructions} { lappend faults "no obstruction on $layer" }
    }
    if {[llength $faults]} {
        error "views: the abstract $lef is incomplete: [join $faults {; }]"
    }
    puts "Abstract: [dict size $pins] pins, obstructions on [join $obstructions {, }]"

    # Write the netlist without the physical cells, and one with them and the supplies
    set physical {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
            dict incr physical [$master getName]
        }
    }
    puts "Physical cells: $physical"
    set netlist $views_dir/$top.v
    write_verilog -remove_cells [dict keys $physical] $netlist
    check_written $netlist
    set physical_netlist $views_dir/${top}_physical.v
    write_verilog -include_pwr_gnd $physical_netlist
    check_written $physical_netlist

    # Check that the physical cells are in the second netlist alone
    foreach path [list $netlist $physical_netlist] {
        set count 0
        set handle [open $path]
        while {[gets $handle line] >= 0} {
            if {[regexp {^\s*(\S+)\s} $line -> cell] && [dict exists $physical $cell]} { incr count }
        }
        close $handle
        dict set physical_count $path $count
    }
    if {[dict get $physical_count $netlist] != 0} {
        error "views: $netlist holds [dict get $physical_count $netlist] physical cells"
    }
    if {[dict get $physical_count $physical_netlist] != [tcl::mathop::+ {*}[dict values $physical]]} {
        error "views: $physical_netlist holds [dict get $physical_count $physical_netlist] physical cells of [tcl::mathop::+ {*}[dict values $physical]]"
    }

    # Write the pin table
    # Supply pins are straps across the die and stand in the abstract alone.
    set die [$block getDieArea]
    set table $views_dir/${top}_pins.tsv
    set handle [open $table w]
    puts $handle "name\tdirection\tside\tlayer\tx\ty"
    set faults {}
    set count 0
    foreach name [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
        set bterm [$block findBTerm $name]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set box [$bterm getBBox]
        set layers {}
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                set layer [[$shape getTechLayer] getName]
                if {$layer ni $layers} { lappend layers $layer }
            }
        }
        set sides {}
        if {[$box xMin] <= [$die xMin]} { lappend sides west }
        if {[$box xMax] >= [$die xMax]} { lappend sides east }
        if {[$box yMin] <= [$die yMin]} { lappend sides south }
        if {[$box yMax] >= [$die yMax]} { lappend sides north }
        if {[llength $sides] != 1} {
            lappend faults "$name lies on [expr {[llength $sides] ? [join $sides { and }] : {no edge}}]"
            continue
        }
        set x [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]]
        set y [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
        puts $handle [join [list $name [string tolower [$bterm getIoType]] $sides [join $layers ,] $x $y] \t]
        incr count
    }
    close $handle
    if {[llength $faults]} {
        file delete $table
        error "views: [llength $faults] pins off the die edge: [join [lrange $faults 0 19] {; }]"
    }
    check_written $table
    puts "Pin table: $count pins"
} else {
    # Load this corner's libraries alone, since with both loaded the fast
    # model takes the slow corner's clock-to-output.
    set corner $views_part
    set pvt [string tolower [dict get $corners $corner]]
    define_corners $corner
    foreach liberty [dict get $liberty_files $corner] {
        read_liberty -corner $corner $liberty
    }
    read_db $views_db

    # Read the constraints as sign-off does, with scan_en held at 0 and the
    # port budgets counted from the built clock tree
    set ::clock_tree_built 1
    read_sdc $::env(VIEWS_SDC)
    source $platform/setRC.tcl

    # Extract, write the SPEF and time on it
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef $views_dir/${top}_$pvt.spef
    write_spef $spef
    check_written $spef
    read_spef $spef
    report_parasitic_annotation
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1

    # Write the timing model
    set model $views_dir/${top}_func_$pvt.lib
    write_timing_model -library_name ${top}_func_$pvt $model
    check_written $model
}
