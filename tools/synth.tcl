# Synthesis of the log commit engine

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out

set_thread_count $::env(THREADS)

# Read the standard cells at SS
# The first file sets the units (ps, fF); the macros' views are in ns and pF, so they come last.
foreach vt {LVT RVT SLVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_*.lib.gz]
    read_liberty [glob $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz]
    read_liberty [glob $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_*.lib.gz]
    read_liberty [glob $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_*.lib.gz]
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}

# Read the macros
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
}

# Bar flops without a scan twin and the platform's weak cells
# Scan flops come in after the floorplan, by a swap of each DFFHQN or DFFLQN for its twin.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* FAx1_* *x1p*_ASAP7* *xp*_ASAP7*}

# Keep every register of the source, as stored
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Rebuild logic that the RTL writes out link by link
# The CRC-32C steps are loops of one bit at a time, which as written miss the
# clock by over 7 ns, and the slot and way searches are chains of choices.
set_design_rules -rebuild all

# Keep the wrappers apart only for the count by unit
if {[info exists ::env(SYNTH_KEEP_HIERARCHY)] && $::env(SYNTH_KEEP_HIERARCHY)} {
    set_keep_hierarchy -all
}

# Read the source
set defines {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach assignment $::env(SYNTH_PARAMETERS) { lappend defines -parameter $assignment }
}
read_rtl -top $top {*}$defines {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Write the inner stages for the equivalence check, if asked
# The stages guide the checker and leave the netlist as it is.
set stage_options {}
if {[info exists ::env(SYNTH_STAGES)] && $::env(SYNTH_STAGES) ne ""} {
    lappend stage_options -stages $::env(SYNTH_STAGES)
}
synthesize {*}$stage_options

# Write the netlist and reports
write_netlist -flat $out/$top.v
write_register_record -flat $out/registers.tsv
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 -format end > $out/endpoints.rpt
report_checks -path_count 5 > $out/paths.rpt
