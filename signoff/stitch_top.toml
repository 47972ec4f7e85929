include = ["signoff/stitch_top.limits.toml", "signoff/stitch_top_bumps.toml"]
name = "stitch_top"
design = "designs/stitch_top.json"
patience = 3

# axi_clk is clk divided by two at the source, with rising edges aligned at the
# ports, so paths between them are timed, synchronous paths.
related_clocks = [["axi_clk", "clk"]]

# The routed tile's views, which the top is built with; make passes the same folder
[vars]
tile_views = "build/stitch_tile/final_views"

[[mode]]
name = "func"
sdc = ["constraints/stitch_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stitch_top/shift.sdc"]

[files]
synth = "build/stitch_top/synth.v"
def = "build/stitch_top/final.def"
gds = "build/stitch_top/stitch_top.gds"

[[macro]]
name = "stitch_tile"
lef = "$tile_views/stitch_tile.lef"
gds = "build/stitch_tile/stitch_tile.gds"
report = "build/stitch_tile/signoff/report.json"
lib = { slow = "$tile_views/stitch_tile_SS.lib", typical = "$tile_views/stitch_tile_TT.lib", fast = "$tile_views/stitch_tile_FF.lib" }

# Scan flops and chains are put in by the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops become scan flops after the floorplan and are stitched into chains 32 to 35 after placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, asynchronous, into its two-stage synchroniser"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
modes = ["func"]
reason = "AXI reset pin, asynchronous, into its two-stage synchroniser"

# Inputs that the register map never reads
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "every register is a whole 32-bit word, so the byte offset in the address is not decoded"

[[allow]]
what = "unread_input"
names = ["axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "no register has a field in these bits, and writes to unnamed bits are ignored"

# Power from the peak workload's measured window
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Saturation of the held-cycle count, which no run of the whole design reaches: the counter
# alone, with its count deposited near all ones. It names the counter's own register, so it
# runs on RTL only.
[[extra_bench]]
top = "held_counter_tb"
files = ["tb/held_counter_tb.sv"]
plusargs = ["+seed=1"]
