# Cross-stripe reference stitcher, top level: the specification's limits.
kind = "block"
kit = "asap7"
cells = 32000                  # twice the planned 16,000 of the top's own

[timing]
max_delay_ns = 0.833           # one clk period

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833              # 1.2 GHz speed grade (release 1.3); release 1.2 was 1.0 ns
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.666              # clk divided by two
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Core interfaces, at clk; each interface's figure holds both ways
[[timing.port]]
name = ["fetch_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["seg_*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["store_rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["store_req_*"]
modes = ["func"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["wm_*"]
modes = ["func"]
input_ns = [0.0, 0.40]

# AXI4-Lite, at axi_clk
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Every port in scan shift, and drivers and loads in both modes
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Test ports in func take the tightest of the interface figures
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[limits]
ir_drop_pct = 1.8              # top share of 3% at 1.25 times peak power: bumps to tile pins

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Throughput and latency, from the top testbench's FIGURE lines
[[goal]]
figure = "bench_segment_rate_permille"
min = 990

[[goal]]
figure = "bench_cross_request_cycles"
max = 9

[[goal]]
figure = "bench_cross_return_cycles"
max = 10
