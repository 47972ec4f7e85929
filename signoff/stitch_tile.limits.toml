# Cross-stripe reference stitcher, tile level: the specification's limits.
# The tile's port budgets are derived from the top's and stand in the tile's own configuration.
kind = "block"
kit = "asap7"
cells = 50000                  # twice the planned 25,000

[timing]
max_delay_ns = 0.833           # one clk period

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833              # 1.2 GHz speed grade (release 1.3); release 1.2 was 1.0 ns
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[limits]
ir_drop_pct = 0.6              # tile share of 3% at 1.25 times peak power: 2.4% at peak, 0.6 tile + 1.8 top

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Outline: at most the area fixed at RTL freeze (97.416 x 116.640 um at 54% utilisation);
# release 1.2 derived 97.092 x 116.100 um again, and the speed grade keeps it
[[goal]]
figure = "die_area_um2"
max = 11363
