# Log commit engine limits
kind = "block"
kit = "asap7"

# planned size
cells = 84000

[limits]
ir_drop_pct = 3

# M8 and M9 carry the top's power grid
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# reset inputs into their synchronizers
[timing]
max_delay_ns = 0.851

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.851
uncertainty_ns = [0.008, 0.0255]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.702
uncertainty_ns = [0.008, 0.051]

[[timing.clock]]
name = "dma_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Scan shift clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Ingest and completion, west
[[timing.port]]
name = ["ing_*", "cpl_*"]
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

# Lookup, north
[[timing.port]]
name = ["lkp_*"]
modes = ["func"]
input_ns = [0.0, 0.385]
output_ns = [0.0, 0.385]

# Log and home write masters, east
[[timing.port]]
name = ["log_*", "home_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.470]

# Pass-through on dma_clk, west to east
[[timing.port]]
name = ["pt_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# Registers on cfg_clk, south
[[timing.port]]
name = ["csr_*"]
modes = ["func"]
input_ns = [0.0, 0.850]
output_ns = [0.0, 0.850]

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Drivers and loads of every port in every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Static IR drop at these macro powers
[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_256x32 = 1.2
macro_mw.fakeregfile_64x64 = 1.5

# Sustained ingest, 16-beat transactions over four partitions
[[goal]]
figure = "bench_ingest_beats_per_kcycle"
min = 940

# Outline at 53% utilization, twice as wide as tall: 55,787 um2 of placed
# cells, taps and macros (placed layout of commit db6c01f) need a core of
# about 105,300 um2, about 459 x 229 um, and a die of about 108,200 um2 with
# its margins. The bound leaves one step of the 2.16 um outline grid.
[[goal]]
figure = "die_area_um2"
max = 110000

# Lookup answer within 6 cycles of an accepted request, over every run that
# prints FIGURE lookup_latency_cycles (its longest in that run)
[[goal]]
figure = "bench_max_lookup_latency_cycles"
max = 6
