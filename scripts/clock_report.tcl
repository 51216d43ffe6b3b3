# Clock latency and skew at one corner

set platform $::env(PLATFORM_DIR)
set corner $::env(CLOCK_CORNER)
set def_file $::env(CLOCK_DEF)
set sdc_file $::env(CLOCK_SDC)
set tsv_file $::env(CLOCK_TSV)
set parasitics $::env(CLOCK_PARASITICS)
set clock_names {core_clk cfg_clk dma_clk}
set crossing_clocks {core_clk cfg_clk}
set macro_masters {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64}
set started [clock milliseconds]
set_thread_count [expr {[info exists ::env(CLOCK_THREADS)] ? $::env(CLOCK_THREADS) : 1}]

proc abort {message} {
    puts "clock_report: $::corner: $message"
    exit 1
}

proc progress {message} {
    puts [format "clock_report: %s: %s (%.0f s)" $::corner $message \
        [expr {([clock milliseconds] - $::started) / 1000.0}]]
    flush stdout
}

# Find the corner's libraries
# Two SIMPLE_RVT_FF names match the pattern, and the older one is taken. In
# this kit it links to the newer file, so both give the same library.
set liberties {}
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
        if {![llength $found]} {
            abort "no $group $vt library for corner $corner under $platform/lib/NLDM"
        }
        lappend liberties [lindex $found 0]
    }
}
foreach macro $macro_masters {
    if {![file exists $platform/lib/NLDM/$macro.lib]} {
        abort "missing $platform/lib/NLDM/$macro.lib"
    }
    lappend liberties $platform/lib/NLDM/$macro.lib
}
foreach file [list $def_file $sdc_file] {
    if {![file exists $file]} {
        abort "missing $file"
    }
}

# Read the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
foreach liberty $liberties {
    read_liberty $liberty
}
read_def $def_file
progress "read [llength $liberties] libraries and $def_file"

# Read the constraints with the trees propagated
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Sort the clock pins by clock
# The clock gates are no registers here, and the macro clock pins are
# measured apart from the registers.
set macro_pins {}
foreach inst [get_cells -hierarchical -filter "ref_name =~ fake*" *] {
    if {[get_property $inst ref_name] ni $macro_masters} continue
    foreach pin [get_pins -of_objects $inst] {
        if {[regexp {clk$} [get_property $pin lib_pin_name]]} {
            lappend macro_pins $pin
        }
    }
}
if {![llength $macro_pins]} {
    abort "no macro clock pins in $def_file"
}
set register_pins {}
foreach name $clock_names {
    if {![llength [get_clocks -quiet $name]]} {
        abort "$sdc_file defines no clock $name"
    }
    set pins {}
    foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
        if {[get_property [get_property [$pin instance] liberty_cell] name] ni $macro_masters} {
            lappend pins $pin
        }
    }
    if {![llength $pins]} {
        abort "clock $name reaches no register"
    }
    dict set register_pins $name $pins
}
progress "found [llength $macro_pins] macro clock pins and\
    [join [lmap name $clock_names {format "%d %s" [llength [dict get $register_pins $name]] $name}] ", "] registers"

# Extract the wires, or estimate them from the placement
source $platform/setRC.tcl
set extract_started [clock milliseconds]
if {$parasitics eq "extract"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    # Hand the wires to the timer through a SPEF file. extract_parasitics
    # fills only the database, and the timer would otherwise see pin loads
    # alone on every net. An unrouted layout gives no file, which the check
    # below then fails.
    set spef_file [file rootname $tsv_file].spef
    file delete $spef_file
    write_spef $spef_file
    if {[file exists $spef_file]} {
        read_spef $spef_file
        file delete $spef_file
    }
} elseif {$parasitics eq "placement"} {
    estimate_parasitics -placement
} else {
    abort "parasitics must be extract or placement, not $parasitics"
}
set parasitics_seconds [expr {([clock milliseconds] - $extract_started) / 1000.0}]

# Check that every net of the clock trees has parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    abort "cannot read report_parasitic_annotation"
}
set listed 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        abort "cannot find the driver $name named by report_parasitic_annotation"
    }
    if {[sta::is_clock $pin]} {
        abort "no parasitics on the clock net driven by $name"
    }
    incr listed
}
if {$listed != $unannotated + $partial} {
    abort "report_parasitic_annotation counts [expr {$unannotated + $partial}] drivers and lists $listed"
}
progress "parasitics by $parasitics, missing on $unannotated drivers and partly on $partial, none of them in a clock tree"

# Time the design, which fills the arrivals read below
# The port budgets are read against the ideal clock edges here, so the
# slacks at the ports mean nothing and are not reported.
sta::worst_slack_cmd max
sta::worst_slack_cmd min
progress "timed"

# Log the tool's own summary, as a cross-check of the table
report_clock_latency -digits 1

# Latency of a clock at a pin, {clock early late} in ps, for each clock that
# reaches it with a rising edge at the source
# Negative-edge flops take the clock on a falling pin.
proc pin_latencies {pin} {
    set cell [get_property [get_property [$pin instance] liberty_cell] name]
    set edge [expr {[string match SDFL* $cell] ? "fall" : "rise"}]
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach side {min max} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) \(clock prop\)} [$path tag] -> name source]} continue
            if {$source ne "^"} continue
            set time [expr {([$path arrival] - [lindex [[lindex [get_clocks $name] 0] waveform] 0]) * 1e12}]
            if {[dict exists $found $name $side]} {
                set time [tcl::mathfunc::$side $time [dict get $found $name $side]]
            }
            dict set found $name $side $time
        }
        $paths finish
    }
    set result {}
    dict for {name sides} $found {
        if {[dict size $sides] == 2} {
            lappend result [list $name [dict get $sides min] [dict get $sides max]]
        }
    }
    return $result
}

# The mean of early and late arrival, in which the constraints' symmetric
# derates largely cancel
proc latency_of {pin name} {
    foreach entry [pin_latencies $pin] {
        lassign $entry clock early late
        if {$clock eq $name} {
            return [expr {($early + $late) / 2.0}]
        }
    }
    abort "no arrival of $name at [get_full_name $pin]"
}

proc statistics {values} {
    set count [llength $values]
    if {!$count} {
        return [list 0 - - - -]
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
    return [list $count [format %.2f $low] [format %.2f $mean] [format %.2f $high] [format %.2f [expr {$high - $low}]]]
}

# Measure the registers
set out [open $tsv_file w]
puts $out "#parasitics\t$parasitics\t[format %.1f $parasitics_seconds]"
puts $out "corner\tclock\tsinks\tcount\tmin_ps\tmean_ps\tmax_ps\tskew_ps"
set latency {}
foreach name $clock_names {
    set values {}
    foreach pin [dict get $register_pins $name] {
        set value [latency_of $pin $name]
        dict set latency $name [get_full_name $pin] $value
        lappend values $value
    }
    puts $out [join [list $corner $name registers {*}[statistics $values]] \t]
}
progress "measured the registers"

# Compare the latest register of each clock with the timer's own hold path
# The capture clock of a hold check arrives late, so its arrival must equal
# the late arrival read above, and the path is logged in full.
foreach name $clock_names {
    set ranked [lsort -real -decreasing -stride 2 -index 1 [dict get $latency $name]]
    set compared 0
    foreach {label value} [lrange $ranked 0 [expr {2 * 20 - 1}]] {
        set pin [sta::find_pin $label]
        set ends [find_timing_paths -to [$pin instance] -path_delay min]
        if {![llength $ends]} continue
        set end [lindex $ends 0]
        if {[get_full_name [$end target_clk]] ne $name} continue
        set timer [expr {[$end target_clk_delay] * 1e12}]
        lassign [lsearch -inline -index 0 [pin_latencies $pin] $name] clock early late
        report_checks -to [$pin instance] -path_delay min -format full_clock_expanded -digits 2
        progress [format "%s latest at %s: early %.2f, late %.2f, mean %.2f ps; the hold path captures at %.2f ps" \
            $name $label $early $late $value $timer]
        if {abs($late - $timer) > 0.01} {
            abort "the late arrival of $name at $label differs from the hold path's"
        }
        set compared 1
        break
    }
    if {!$compared} {
        abort "no hold path ends at any of the 20 latest registers of $name"
    }
}

# Measure the macros by the clock that reaches each
set macro_values {}
foreach pin $macro_pins {
    set reached [pin_latencies $pin]
    if {![llength $reached]} {
        abort "no clock reaches [get_full_name $pin]"
    }
    foreach entry $reached {
        lassign $entry clock early late
        dict lappend macro_values $clock [expr {($early + $late) / 2.0}]
    }
}
foreach name $clock_names {
    if {[dict exists $macro_values $name]} {
        puts $out [join [list $corner $name macros {*}[statistics [dict get $macro_values $name]]] \t]
    }
}
progress "measured the macros"

# Pair the registers between which the two clocks share paths
# Each endpoint that a path from the other clock reaches is traced back to
# every launching register of that clock, not only to the worst one.
foreach {from to} [list {*}$crossing_clocks {*}[lreverse $crossing_clocks]] {
    set captures {}
    foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                     -group_path_count 1000000 -endpoint_path_count 1] {
        set clock_pin [get_property $end endpoint_clock_pin]
        if {$clock_pin eq "" || $clock_pin eq "NULL"} continue
        set capture [get_full_name $clock_pin]
        if {[dict exists $latency $to $capture]} {
            dict lappend captures $capture [get_full_name [get_property $end endpoint]]
        }
    }
    set pairs {}
    dict for {capture endpoints} $captures {
        foreach endpoint $endpoints {
            foreach start [get_fanin -to [get_pins $endpoint] -startpoints_only -flat] {
                set launch [get_full_name $start]
                if {[dict exists $latency $from $launch]} {
                    dict set pairs [list $launch $capture] 1
                }
            }
        }
    }
    set launches {}
    set captured {}
    set skews {}
    dict for {pair unused} $pairs {
        lassign $pair launch capture
        set launch_latency [dict get $latency $from $launch]
        set capture_latency [dict get $latency $to $capture]
        lappend skews [expr {$capture_latency - $launch_latency}]
        dict set launches $launch $launch_latency
        dict set captured $capture $capture_latency
    }
    set label "$from>$to"
    puts $out [join [list $corner $label "launch registers" {*}[statistics [dict values $launches]]] \t]
    puts $out [join [list $corner $label "capture registers" {*}[statistics [dict values $captured]]] \t]
    puts $out [join [list $corner $label "register pairs" {*}[statistics $skews]] \t]
    dict set crossing_pairs $label [dict size $pairs]
}
close $out
progress "paired [join [lmap {label count} $crossing_pairs {format "%d %s" $count $label}] ", "] registers"
if {[tcl::mathop::+ {*}[dict values $crossing_pairs]] == 0} {
    abort "no register of [lindex $crossing_clocks 0] and [lindex $crossing_clocks 1] shares a path with the other"
}
progress done
