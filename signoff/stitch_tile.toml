include = ["signoff/stitch_tile.limits.toml", "signoff/stitch_tile_sources.toml"]
design = "designs/stitch_tile.json"

[[mode]]
name = "func"
sdc = ["constraints/stitch_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stitch_tile/shift.sdc"]

[files]
synth = "build/stitch_tile/synth.v"
def = "build/stitch_tile/final.def"
gds = "build/stitch_tile/stitch_tile.gds"

# Port budgets of the tile (Specification, section Port budgets)
# They count from register to pin and do not scale with the period, so they hold in shift too.
# The credit feed-throughs would have nothing left between two shift budgets.
[[timing.port]]
name = ["fetch_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["seg_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.60]

[[timing.port]]
name = ["store_rsp_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = ["store_req_*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.50]

# East inputs come from the top's registers beside the tile, whose shortest clock-to-output
# at FF, less the tile's alignment with them, gives the minimum.
[[timing.port]]
name = ["wm_*", "cfg_*", "rst_n"]
modes = ["func", "shift"]
input_ns = [0.025, 0.30]

# Credit inputs have a budget of their own: they pass the top's link reset gating after the
# spine register
[[timing.port]]
name = ["xcredit_*"]
modes = ["func", "shift"]
input_ns = [0.025, 0.30]
output_ns = [0.0, 0.30]

[[timing.port]]
name = ["xreq_*", "xrsp_*"]
modes = ["func", "shift"]
input_ns = [0.025, 0.25]
output_ns = [0.0, 0.30]

[[timing.port]]
name = ["status_*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.30]

# The scan ports in func take the top's figures for its own test ports, plus the top's port
# buffer and wire, as the west ports do
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Scan flops replace the plain ones after the floorplan, and the chains are stitched by place
# after global placement. The RTL ties scan_out low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow"

# A stripe holds at most 1024 rows, so a neighbour's request needs only the low ten bits of its
# absolute row to form the store's row offset, and the top three bits of the row go unread.
[[allow]]
what = "unread_input"
names = ["xreq_n_addr[18]", "xreq_n_addr[19]", "xreq_n_addr[20]", "xreq_s_addr[18]", "xreq_s_addr[19]", "xreq_s_addr[20]"]
reason = "the serving tile forms the ten-bit row offset from the low ten bits of the absolute row"

# Power comes from the top's workload run. The top's M7 straps feed the tile only where they
# cross its M6 straps (VDD at x = 2.7 + 10.8 k, VSS at x = 8.1 + 10.8 k), so the drop along the
# M6 straps between them counts in the tile's share. Those points are in stitch_tile_sources.toml.
[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
