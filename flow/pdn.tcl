# Power grid

source [file join [file dirname [info script]] stage.tcl]

open_stage tapcell

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2, straps on M5 and M6, and the block's supply pins as
# M7 straps. M8 and M9 belong to the top's grid.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 0.513
# The M7 straps, which are the supply pins, stand at the same x in both
# revisions, whose cores start at different x.
set block [ord::get_db_block]
set core_llx [expr {[[$block getCoreArea] xMin] / double([$block getDbUnitsPerMicron])}]
set m7_offset [expr {fmod(fmod($m7_first_x - $core_llx, $m7_pitch) + $m7_pitch, $m7_pitch)}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# Macro grids
# M5 straps over each macro cross its M4 supply pins, and reach the core's
# M6 straps above. The transaction table, alone in the band with a third of
# the supply pins of a scoreboard macro, read 5% of drop at its centre with
# the default straps, so its straps stand six times as close.
set slot_table [lindex [instances_of fakeregfile_64x64] 0]
define_pdn_grid -name slot_table -macro -instances [$slot_table getName] -voltage_domains CORE -halo $macro_grid_halo
add_pdn_stripe -grid slot_table -layer M5 -width $m5_width -spacing $m5_spacing -pitch $slot_table_m5_pitch -offset 0.500
add_pdn_connect -grid slot_table -layers {M4 M5}
add_pdn_connect -grid slot_table -layers {M5 M6}

define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo $macro_grid_halo
add_pdn_stripe -grid macros -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 1.000
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

save_stage pdn
