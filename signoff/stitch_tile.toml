include = "signoff/stitch_tile.limits.toml"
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

[[timing.port]]
name = ["xreq_*", "xrsp_*", "xcredit_*"]
modes = ["func", "shift"]
input_ns = [0.025, 0.25]
output_ns = [0.0, 0.30]

[[timing.port]]
name = ["status_*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.30]

# The scan ports in func take the top's figures for its own test ports
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.50]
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
# M6 straps between them counts in the tile's share.
[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
sources.VDD = [
  ["M6", 2.700, 1.977], ["M6", 2.700, 7.377], ["M6", 2.700, 12.777], ["M6", 2.700, 18.177], ["M6", 2.700, 23.577], ["M6", 2.700, 28.977], ["M6", 2.700, 34.377], ["M6", 2.700, 39.777], ["M6", 2.700, 45.177], ["M6", 2.700, 50.577], ["M6", 2.700, 55.977], ["M6", 2.700, 61.377], ["M6", 2.700, 66.777], ["M6", 2.700, 72.177], ["M6", 2.700, 77.577], ["M6", 2.700, 82.977], ["M6", 2.700, 88.377], ["M6", 2.700, 93.777], ["M6", 2.700, 99.177], ["M6", 2.700, 104.577], ["M6", 2.700, 109.977], ["M6", 2.700, 115.377],
  ["M6", 13.500, 1.977], ["M6", 13.500, 7.377], ["M6", 13.500, 12.777], ["M6", 13.500, 18.177], ["M6", 13.500, 23.577], ["M6", 13.500, 28.977], ["M6", 13.500, 34.377], ["M6", 13.500, 39.777], ["M6", 13.500, 45.177], ["M6", 13.500, 50.577], ["M6", 13.500, 55.977], ["M6", 13.500, 61.377], ["M6", 13.500, 66.777], ["M6", 13.500, 72.177], ["M6", 13.500, 77.577], ["M6", 13.500, 82.977], ["M6", 13.500, 88.377], ["M6", 13.500, 93.777], ["M6", 13.500, 99.177], ["M6", 13.500, 104.577], ["M6", 13.500, 109.977], ["M6", 13.500, 115.377],
  ["M6", 24.300, 1.977], ["M6", 24.300, 7.377], ["M6", 24.300, 12.777], ["M6", 24.300, 18.177], ["M6", 24.300, 23.577], ["M6", 24.300, 28.977], ["M6", 24.300, 34.377], ["M6", 24.300, 39.777], ["M6", 24.300, 45.177], ["M6", 24.300, 50.577], ["M6", 24.300, 55.977], ["M6", 24.300, 61.377], ["M6", 24.300, 66.777], ["M6", 24.300, 72.177], ["M6", 24.300, 77.577], ["M6", 24.300, 82.977], ["M6", 24.300, 88.377], ["M6", 24.300, 93.777], ["M6", 24.300, 99.177], ["M6", 24.300, 104.577], ["M6", 24.300, 109.977], ["M6", 24.300, 115.377],
  ["M6", 35.100, 1.977], ["M6", 35.100, 7.377], ["M6", 35.100, 12.777], ["M6", 35.100, 18.177], ["M6", 35.100, 23.577], ["M6", 35.100, 28.977], ["M6", 35.100, 34.377], ["M6", 35.100, 39.777], ["M6", 35.100, 45.177], ["M6", 35.100, 50.577], ["M6", 35.100, 55.977], ["M6", 35.100, 61.377], ["M6", 35.100, 66.777], ["M6", 35.100, 72.177], ["M6", 35.100, 77.577], ["M6", 35.100, 82.977], ["M6", 35.100, 88.377], ["M6", 35.100, 93.777], ["M6", 35.100, 99.177], ["M6", 35.100, 104.577], ["M6", 35.100, 109.977], ["M6", 35.100, 115.377],
  ["M6", 45.900, 1.977], ["M6", 45.900, 7.377], ["M6", 45.900, 12.777], ["M6", 45.900, 18.177], ["M6", 45.900, 23.577], ["M6", 45.900, 28.977], ["M6", 45.900, 34.377], ["M6", 45.900, 39.777], ["M6", 45.900, 45.177], ["M6", 45.900, 50.577], ["M6", 45.900, 55.977], ["M6", 45.900, 61.377], ["M6", 45.900, 66.777], ["M6", 45.900, 72.177], ["M6", 45.900, 77.577], ["M6", 45.900, 82.977], ["M6", 45.900, 88.377], ["M6", 45.900, 93.777], ["M6", 45.900, 99.177], ["M6", 45.900, 104.577], ["M6", 45.900, 109.977], ["M6", 45.900, 115.377],
  ["M6", 56.700, 1.977], ["M6", 56.700, 7.377], ["M6", 56.700, 12.777], ["M6", 56.700, 18.177], ["M6", 56.700, 23.577], ["M6", 56.700, 28.977], ["M6", 56.700, 34.377], ["M6", 56.700, 39.777], ["M6", 56.700, 45.177], ["M6", 56.700, 50.577], ["M6", 56.700, 55.977], ["M6", 56.700, 61.377], ["M6", 56.700, 66.777], ["M6", 56.700, 72.177], ["M6", 56.700, 77.577], ["M6", 56.700, 82.977], ["M6", 56.700, 88.377], ["M6", 56.700, 93.777], ["M6", 56.700, 99.177], ["M6", 56.700, 104.577], ["M6", 56.700, 109.977], ["M6", 56.700, 115.377],
  ["M6", 67.500, 1.977], ["M6", 67.500, 7.377], ["M6", 67.500, 12.777], ["M6", 67.500, 18.177], ["M6", 67.500, 23.577], ["M6", 67.500, 28.977], ["M6", 67.500, 34.377], ["M6", 67.500, 39.777], ["M6", 67.500, 45.177], ["M6", 67.500, 50.577], ["M6", 67.500, 55.977], ["M6", 67.500, 61.377], ["M6", 67.500, 66.777], ["M6", 67.500, 72.177], ["M6", 67.500, 77.577], ["M6", 67.500, 82.977], ["M6", 67.500, 88.377], ["M6", 67.500, 93.777], ["M6", 67.500, 99.177], ["M6", 67.500, 104.577], ["M6", 67.500, 109.977], ["M6", 67.500, 115.377],
  ["M6", 78.300, 1.977], ["M6", 78.300, 7.377], ["M6", 78.300, 12.777], ["M6", 78.300, 18.177], ["M6", 78.300, 23.577], ["M6", 78.300, 28.977], ["M6", 78.300, 34.377], ["M6", 78.300, 39.777], ["M6", 78.300, 45.177], ["M6", 78.300, 50.577], ["M6", 78.300, 55.977], ["M6", 78.300, 61.377], ["M6", 78.300, 66.777], ["M6", 78.300, 72.177], ["M6", 78.300, 77.577], ["M6", 78.300, 82.977], ["M6", 78.300, 88.377], ["M6", 78.300, 93.777], ["M6", 78.300, 99.177], ["M6", 78.300, 104.577], ["M6", 78.300, 109.977], ["M6", 78.300, 115.377],
  ["M6", 89.100, 1.977], ["M6", 89.100, 7.377], ["M6", 89.100, 12.777], ["M6", 89.100, 18.177], ["M6", 89.100, 23.577], ["M6", 89.100, 28.977], ["M6", 89.100, 34.377], ["M6", 89.100, 39.777], ["M6", 89.100, 45.177], ["M6", 89.100, 50.577], ["M6", 89.100, 55.977], ["M6", 89.100, 61.377], ["M6", 89.100, 66.777], ["M6", 89.100, 72.177], ["M6", 89.100, 77.577], ["M6", 89.100, 82.977], ["M6", 89.100, 88.377], ["M6", 89.100, 93.777], ["M6", 89.100, 99.177], ["M6", 89.100, 104.577], ["M6", 89.100, 109.977], ["M6", 89.100, 115.377],
]
sources.VSS = [
  ["M6", 8.100, 1.593], ["M6", 8.100, 6.993], ["M6", 8.100, 12.393], ["M6", 8.100, 17.793], ["M6", 8.100, 23.193], ["M6", 8.100, 28.593], ["M6", 8.100, 33.993], ["M6", 8.100, 39.393], ["M6", 8.100, 44.793], ["M6", 8.100, 50.193], ["M6", 8.100, 55.593], ["M6", 8.100, 60.993], ["M6", 8.100, 66.393], ["M6", 8.100, 71.793], ["M6", 8.100, 77.193], ["M6", 8.100, 82.593], ["M6", 8.100, 87.993], ["M6", 8.100, 93.393], ["M6", 8.100, 98.793], ["M6", 8.100, 104.193], ["M6", 8.100, 109.593], ["M6", 8.100, 114.993],
  ["M6", 18.900, 1.593], ["M6", 18.900, 6.993], ["M6", 18.900, 12.393], ["M6", 18.900, 17.793], ["M6", 18.900, 23.193], ["M6", 18.900, 28.593], ["M6", 18.900, 33.993], ["M6", 18.900, 39.393], ["M6", 18.900, 44.793], ["M6", 18.900, 50.193], ["M6", 18.900, 55.593], ["M6", 18.900, 60.993], ["M6", 18.900, 66.393], ["M6", 18.900, 71.793], ["M6", 18.900, 77.193], ["M6", 18.900, 82.593], ["M6", 18.900, 87.993], ["M6", 18.900, 93.393], ["M6", 18.900, 98.793], ["M6", 18.900, 104.193], ["M6", 18.900, 109.593], ["M6", 18.900, 114.993],
  ["M6", 29.700, 1.593], ["M6", 29.700, 6.993], ["M6", 29.700, 12.393], ["M6", 29.700, 17.793], ["M6", 29.700, 23.193], ["M6", 29.700, 28.593], ["M6", 29.700, 33.993], ["M6", 29.700, 39.393], ["M6", 29.700, 44.793], ["M6", 29.700, 50.193], ["M6", 29.700, 55.593], ["M6", 29.700, 60.993], ["M6", 29.700, 66.393], ["M6", 29.700, 71.793], ["M6", 29.700, 77.193], ["M6", 29.700, 82.593], ["M6", 29.700, 87.993], ["M6", 29.700, 93.393], ["M6", 29.700, 98.793], ["M6", 29.700, 104.193], ["M6", 29.700, 109.593], ["M6", 29.700, 114.993],
  ["M6", 40.500, 1.593], ["M6", 40.500, 6.993], ["M6", 40.500, 12.393], ["M6", 40.500, 17.793], ["M6", 40.500, 23.193], ["M6", 40.500, 28.593], ["M6", 40.500, 33.993], ["M6", 40.500, 39.393], ["M6", 40.500, 44.793], ["M6", 40.500, 50.193], ["M6", 40.500, 55.593], ["M6", 40.500, 60.993], ["M6", 40.500, 66.393], ["M6", 40.500, 71.793], ["M6", 40.500, 77.193], ["M6", 40.500, 82.593], ["M6", 40.500, 87.993], ["M6", 40.500, 93.393], ["M6", 40.500, 98.793], ["M6", 40.500, 104.193], ["M6", 40.500, 109.593], ["M6", 40.500, 114.993],
  ["M6", 51.300, 1.593], ["M6", 51.300, 6.993], ["M6", 51.300, 12.393], ["M6", 51.300, 17.793], ["M6", 51.300, 23.193], ["M6", 51.300, 28.593], ["M6", 51.300, 33.993], ["M6", 51.300, 39.393], ["M6", 51.300, 44.793], ["M6", 51.300, 50.193], ["M6", 51.300, 55.593], ["M6", 51.300, 60.993], ["M6", 51.300, 66.393], ["M6", 51.300, 71.793], ["M6", 51.300, 77.193], ["M6", 51.300, 82.593], ["M6", 51.300, 87.993], ["M6", 51.300, 93.393], ["M6", 51.300, 98.793], ["M6", 51.300, 104.193], ["M6", 51.300, 109.593], ["M6", 51.300, 114.993],
  ["M6", 62.100, 1.593], ["M6", 62.100, 6.993], ["M6", 62.100, 12.393], ["M6", 62.100, 17.793], ["M6", 62.100, 23.193], ["M6", 62.100, 28.593], ["M6", 62.100, 33.993], ["M6", 62.100, 39.393], ["M6", 62.100, 44.793], ["M6", 62.100, 50.193], ["M6", 62.100, 55.593], ["M6", 62.100, 60.993], ["M6", 62.100, 66.393], ["M6", 62.100, 71.793], ["M6", 62.100, 77.193], ["M6", 62.100, 82.593], ["M6", 62.100, 87.993], ["M6", 62.100, 93.393], ["M6", 62.100, 98.793], ["M6", 62.100, 104.193], ["M6", 62.100, 109.593], ["M6", 62.100, 114.993],
  ["M6", 72.900, 1.593], ["M6", 72.900, 6.993], ["M6", 72.900, 12.393], ["M6", 72.900, 17.793], ["M6", 72.900, 23.193], ["M6", 72.900, 28.593], ["M6", 72.900, 33.993], ["M6", 72.900, 39.393], ["M6", 72.900, 44.793], ["M6", 72.900, 50.193], ["M6", 72.900, 55.593], ["M6", 72.900, 60.993], ["M6", 72.900, 66.393], ["M6", 72.900, 71.793], ["M6", 72.900, 77.193], ["M6", 72.900, 82.593], ["M6", 72.900, 87.993], ["M6", 72.900, 93.393], ["M6", 72.900, 98.793], ["M6", 72.900, 104.193], ["M6", 72.900, 109.593], ["M6", 72.900, 114.993],
  ["M6", 83.700, 1.593], ["M6", 83.700, 6.993], ["M6", 83.700, 12.393], ["M6", 83.700, 17.793], ["M6", 83.700, 23.193], ["M6", 83.700, 28.593], ["M6", 83.700, 33.993], ["M6", 83.700, 39.393], ["M6", 83.700, 44.793], ["M6", 83.700, 50.193], ["M6", 83.700, 55.593], ["M6", 83.700, 60.993], ["M6", 83.700, 66.393], ["M6", 83.700, 71.793], ["M6", 83.700, 77.193], ["M6", 83.700, 82.593], ["M6", 83.700, 87.993], ["M6", 83.700, 93.393], ["M6", 83.700, 98.793], ["M6", 83.700, 104.193], ["M6", 83.700, 109.593], ["M6", 83.700, 114.993],
  ["M6", 94.500, 1.593], ["M6", 94.500, 6.993], ["M6", 94.500, 12.393], ["M6", 94.500, 17.793], ["M6", 94.500, 23.193], ["M6", 94.500, 28.593], ["M6", 94.500, 33.993], ["M6", 94.500, 39.393], ["M6", 94.500, 44.793], ["M6", 94.500, 50.193], ["M6", 94.500, 55.593], ["M6", 94.500, 60.993], ["M6", 94.500, 66.393], ["M6", 94.500, 71.793], ["M6", 94.500, 77.193], ["M6", 94.500, 82.593], ["M6", 94.500, 87.993], ["M6", 94.500, 93.393], ["M6", 94.500, 98.793], ["M6", 94.500, 104.193], ["M6", 94.500, 109.593], ["M6", 94.500, 114.993],
]
