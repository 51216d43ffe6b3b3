include = ["signoff/lce.limits.toml", "signoff/feeds_$variant.toml"]
name = "lce-$variant"
design = "design.json"

# The constraint audit of one mode took over 60 minutes at this size, the
# tools' time-out at a patience of 1
patience = 3

# cfg_clk is core_clk divided by two outside the block, with aligned edges
related_clocks = [["core_clk", "cfg_clk"]]

[vars]
variant = "base"

[files]
synth = "build/synth/lce.v"
def = "build/flow/$variant/final.def"
gds = "build/flow/$variant/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lce_shift.sdc"]

# Project models, since the kit's fakeram models OR a write into the old word
# and its register file model has one port where the LEF has two
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the layout"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n", "dma_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into a two-stage synchronizer in its own domain"

[power]
mode = "func"
workload = "test=workload"

# Address and length bits that the log master never sets
[[allow]]
what = "constant_output"
names = ["log_awaddr[0]", "log_awaddr[1]", "log_awaddr[2]", "log_awaddr[3]", "log_awaddr[4]", "log_awaddr[5]",
         "log_awlen[3]", "log_awlen[4]", "log_awlen[5]", "log_awlen[6]", "log_awlen[7]"]
reason = "log bursts start on a 64-byte beat and are at most eight beats, so AWADDR[5:0] and AWLEN[7:3] are 0 (interface, Log and home, AXI4 write masters)"

[[allow]]
what = "unread_input"
names = ["log_bresp[0]", "home_bresp[0]"]
reason = "OKAY and EXOKAY count as success and SLVERR and DECERR as failure (specification, Write responses), which BRESP[1] alone tells"
