# Log commit engine, scan shift mode

# Times in ps, loads in fF

# Clocks
# The tester drives every clock at 10 ns in shift, all from one origin.
foreach clock {core_clk cfg_clk dma_clk} {
    create_clock -name $clock -period 10000 [get_ports $clock]
    set_clock_uncertainty -setup 300 [get_clocks $clock]
    set_clock_uncertainty -hold 8 [get_clocks $clock]
}

# Hold scan on
# The scan enable is 1 in shift, which selects the scan input of every scan
# flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they get 10% in place of 5%.
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]
set dma [at_mean_arrival dma_clk]

proc port_delays {clock ports} {
    set inputs [get_ports $ports -filter "direction == input"]
    set outputs [get_ports $ports -filter "direction == output"]
    if {[llength $inputs]} {
        set_input_delay {*}$clock -max 2000 $inputs
        set_input_delay {*}$clock -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$clock -max 2000 $outputs
        set_output_delay {*}$clock -min 0 $outputs
    }
}

# core_clk: ingest, completion, lookup, log and home masters
port_delays $core {ing_* cpl_* lkp_* log_* home_*}

# cfg_clk: registers
port_delays $cfg {csr_*}

# dma_clk: pass-through
port_delays $dma {pt_*}

# Scan chains
# Each chain stays within one clock domain. The chains of cfg_clk and dma_clk
# come last, and core_clk has the rest.
set cfg_chains 1
set dma_chains 3
set core_chains [expr {[llength [get_ports {scan_in[*]}]] - $cfg_chains - $dma_chains}]
set chain 0
foreach {clock count} [list core_clk $core_chains cfg_clk $cfg_chains dma_clk $dma_chains] {
    set reference [at_mean_arrival $clock]
    for {set last [expr {$chain + $count}]} {$chain < $last} {incr chain} {
        port_delays $reference [list scan_in\[$chain\] scan_out\[$chain\]]
    }
}

# Resets
# Each reset is asynchronous at its pin and enters a two-stage synchronizer in
# its own domain.
foreach reset {core_rst_n cfg_rst_n dma_rst_n} {
    # Bound the pin's path into the synchronizer to 851 ps, as in functional
    # mode, without clock latency, since the pin has no clock of its own.
    set_max_delay 851 -ignore_clock_latency -from [get_ports $reset]
    # Drop the hold check, which has no meaning against an asynchronous pin.
    set_false_path -hold -from [get_ports $reset]
}
