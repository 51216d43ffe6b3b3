# Scan flop swap

source [file join [file dirname [info script]] stage.tcl]

open_stage floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_en has no net"
}

# Put the twin in the flop's place, under its name and on its nets
# The kit's scan flops have two pins more, so the master can't be swapped in place.
proc replace_flop {inst twin scan_enable} {
    set block [$inst getBlock]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
}

# Swap each flop for its scan twin of the same size and threshold
# DFFHQN and DFFLQN have SDFH and SDFL with the same D, CLK and QN pins.
set swapped 0
set refused {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(R|L|SL)$} $name -> edge size vt]} {
        if {[regexp {^DFF} $name]} {
            lappend refused "[$inst getName] ($name)"
        }
        continue
    }
    set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        lappend refused "[$inst getName] ($name)"
        continue
    }
    replace_flop $inst $twin $scan_enable
    incr swapped
}
puts "Swapped $swapped flops for scan flops"
if {[llength $refused]} {
    error "Flops without a scan twin: [lrange $refused 0 9]"
}

save_stage scan_swap
