# Netlist of a placed or routed layout

source [file join [file dirname [info script]] .. flow config.tcl]

set def_file $::env(LAYOUT_DEF)
set netlist_file $::env(LAYOUT_NETLIST)
set rvt_twins [expr {[info exists ::env(LAYOUT_RVT_TWINS)] && $::env(LAYOUT_RVT_TWINS)}]

# Read the layout
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
read_def $def_file
puts "Read $def_file"

set db [ord::get_db]
set block [ord::get_db_block]

# Drop the taps, fillers and decaps
set removed 0
foreach inst [$block getInsts] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "Removed $removed physical-only cells"

# Name the RVT twin of each LVT and SLVT cell, for simulation
# The kit's simulation models cover the RVT cells alone; the three
# thresholds of a cell share its function and pins.
if {$rvt_twins} {
    set swapped 0
    set missing {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $name -> stem vt]} continue
        set twin [$db findMaster ${stem}R]
        if {$twin eq "NULL" || ![$inst swapMaster $twin]} {
            lappend missing $name
            continue
        }
        incr swapped
    }
    if {[llength $missing]} {
        error "No RVT twin for [lsort -unique $missing]"
    }
    puts "Named the RVT twin of $swapped cells"
}

# Write the netlist
file mkdir [file dirname $netlist_file]
write_verilog $netlist_file
puts "Wrote $netlist_file with [llength [$block getInsts]] cells"
