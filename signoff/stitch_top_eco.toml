include = ["signoff/stitch_top.limits.toml", "signoff/stitch_top_bumps.toml"]
name = "stitch_top_eco"
design = "designs/stitch_top_eco.json"
patience = 3

# axi_clk is clk divided by two at the source, with rising edges aligned at the
# ports, so paths between them are timed, synchronous paths.
related_clocks = [["axi_clk", "clk"]]

# The routed tile's views, which the top is built with; make passes the same folder
[vars]
tile_views = "build/stitch_tile/final_views"
eco_build = "build/stitch_top_eco"

[[mode]]
name = "func"
sdc = ["constraints/stitch_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stitch_top/shift.sdc"]

# The patched RTL, synthesised, and the ECO's layout
[files]
synth = "$eco_build/synth.v"
def = "$eco_build/final.def"
gds = "$eco_build/stitch_top.gds"

# The ECO starts from the released routed top that make top-gds builds, read from its DEF
[frozen]
start = "build/stitch_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["eco_clk_leaf", "u_axi_regs.u_register_file.u_held_counter.*"]
reason = "the new flops and their leaf buffer join the clk tree of the register file's region; the new cells take the place of fill, which placement does not compare, and the fill goes back in after routing"

# The ECO's own targets, from the size estimate of the held-cycle count in the
# specification: about 330 cells (400 to 500 in the plan), no released cell
# moved, removed or resized, and its own nets with about 80 released ones rerouted
[[goal]]
figure = "cells_added"
max = 500

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 600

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

# Saturation of the held-cycle count, which no run reaches: the counter alone, with its
# count deposited near all ones. It names the counter's own register, so it runs on RTL only.
[[extra_bench]]
top = "held_counter_tb"
files = ["build/eco/src/tb/held_counter_tb.sv"]
plusargs = ["+seed=1"]
