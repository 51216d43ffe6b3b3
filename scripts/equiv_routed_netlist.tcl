# Routed netlist for the equivalence check

source [file join [file dirname [info script]] .. flow config.tcl]

set def_file $::env(EQUIV_DEF)
set netlist_file $::env(EQUIV_NETLIST)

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

set block [ord::get_db_block]

# Drop the taps, fillers and decaps
set dropped 0
foreach inst [$block getInsts] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr dropped
    }
}
puts "Dropped $dropped physical-only cells"

# Write the netlist
file mkdir [file dirname $netlist_file]
write_verilog $netlist_file
puts "Wrote $netlist_file with [llength [$block getInsts]] cells"
