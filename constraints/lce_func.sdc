# Log commit engine, functional mode

# Times in ps, loads in fF

# Clocks
create_clock -name core_clk -period 851 [get_ports core_clk]
set_clock_uncertainty -setup 25.53 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# cfg_clk is core_clk divided by two outside the block, with rising edges
# aligned, so it is created on its own port with the same origin and timed
# against core_clk with no exception between them.
create_clock -name cfg_clk -period 1702 [get_ports cfg_clk]
set_clock_uncertainty -setup 51.06 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# dma_clk is asynchronous to the other two, and no signal path may join them.
# None is cut here, so that one that appears shows up as a timing failure.
create_clock -name dma_clk -period 1000 [get_ports dma_clk]
set_clock_uncertainty -setup 30 [get_clocks dma_clk]
set_clock_uncertainty -hold 8 [get_clocks dma_clk]

# Hold scan off
# The scan enable is 0 in functional mode, which selects the data input of
# every scan flop and opens the clock gates only by their functional enables.
set_case_analysis 0 [get_ports scan_en]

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

# core_clk: ingest and completion, west
set core [at_mean_arrival core_clk]
set ingest_in [get_ports {ing_tvalid ing_tlast ing_tdata[*] cpl_ready}]
set ingest_out [get_ports {ing_tready cpl_valid cpl_tag[*] cpl_status[*]}]
set_input_delay {*}$core -max 340 $ingest_in
set_input_delay {*}$core -min 0 $ingest_in
set_output_delay {*}$core -max 340 $ingest_out
set_output_delay {*}$core -min 0 $ingest_out

# core_clk: lookup, north
set lookup_in [get_ports {lkp_valid lkp_key[*]}]
set lookup_out [get_ports {lkp_ready lkp_rsp_valid lkp_rsp_blocked}]
set_input_delay {*}$core -max 385 $lookup_in
set_input_delay {*}$core -min 0 $lookup_in
set_output_delay {*}$core -max 385 $lookup_out
set_output_delay {*}$core -min 0 $lookup_out

# core_clk: log and home write masters, east
foreach master {log home} {
    set responses [get_ports "${master}_awready ${master}_wready ${master}_bvalid ${master}_bid[*] ${master}_bresp[*]"]
    set requests [get_ports "${master}_awvalid ${master}_wvalid ${master}_wlast ${master}_bready ${master}_awid[*] ${master}_awaddr[*] ${master}_awlen[*] ${master}_wdata[*]"]
    set_input_delay {*}$core -max 425 $responses
    set_input_delay {*}$core -min 0 $responses
    set_output_delay {*}$core -max 470 $requests
    set_output_delay {*}$core -min 0 $requests
}

# cfg_clk: registers, south
set cfg [at_mean_arrival cfg_clk]
set csr_in [get_ports {csr_awvalid csr_wvalid csr_bready csr_arvalid csr_rready csr_awaddr[*] csr_araddr[*] csr_wdata[*] csr_wstrb[*]}]
set csr_out [get_ports {csr_awready csr_wready csr_bvalid csr_arready csr_rvalid csr_bresp[*] csr_rresp[*] csr_rdata[*]}]
set_input_delay {*}$cfg -max 850 $csr_in
set_input_delay {*}$cfg -min 0 $csr_in
set_output_delay {*}$cfg -max 850 $csr_out
set_output_delay {*}$cfg -min 0 $csr_out

# dma_clk: pass-through, west to east
set dma [at_mean_arrival dma_clk]
set_input_delay {*}$dma -max 500 [get_ports {pt_in[*]}]
set_input_delay {*}$dma -min 0 [get_ports {pt_in[*]}]
set_output_delay {*}$dma -max 500 [get_ports {pt_out[*]}]
set_output_delay {*}$dma -min 0 [get_ports {pt_out[*]}]

# Scan ports
# Each chain stays within one clock domain, and its ports take that domain's
# clock. The chains of cfg_clk and dma_clk come last, and core_clk has the
# rest, as in the shift constraints.
set cfg_chains 1
set dma_chains 3
set core_chains [expr {[llength [get_ports {scan_in[*]}]] - $cfg_chains - $dma_chains}]
set chain 0
foreach {clock count budget} [list core_clk $core_chains 425 cfg_clk $cfg_chains 850 dma_clk $dma_chains 500] {
    set reference [at_mean_arrival $clock]
    for {set last [expr {$chain + $count}]} {$chain < $last} {incr chain} {
        set_input_delay {*}$reference -max $budget [get_ports scan_in\[$chain\]]
        set_input_delay {*}$reference -min 0 [get_ports scan_in\[$chain\]]
        set_output_delay {*}$reference -max $budget [get_ports scan_out\[$chain\]]
        set_output_delay {*}$reference -min 0 [get_ports scan_out\[$chain\]]
    }
}

# The chains carry data only in shift, whose constraints time these ports at
# 10 ns. Here the scan enable holds every flop on its data input, so the
# paths from scan_in and to scan_out serve no function and are not timed.
set_false_path -from [get_ports {scan_in[*]}]
# The same holds for the ends of the chains at scan_out.
set_false_path -to [get_ports {scan_out[*]}]

# Resets
# Each reset is asynchronous at its pin and enters a two-stage synchronizer in
# its own domain.
foreach reset {core_rst_n cfg_rst_n dma_rst_n} {
    # Bound the pin's path into the synchronizer to one core_clk period,
    # without clock latency, since the pin has no clock of its own.
    set_max_delay 851 -ignore_clock_latency -from [get_ports $reset]
    # Drop the hold check, which has no meaning against an asynchronous pin.
    set_false_path -hold -from [get_ports $reset]
}
