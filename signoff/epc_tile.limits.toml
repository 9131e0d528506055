# Tile limits
kind = "block"
kit = "asap7"
# twice the estimate of 37,000
cells = 74000

[limits]
# 0.6% of VDD at 1.25 times peak, the tile's share of 3%, is 0.48% at peak
ir_drop_pct = 0.48

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func", "shift"]
period_ns = 0.9
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Outline at RTL freeze: the core holds the frozen netlist with its scan flops at 64%
# utilization, 133.92 x 66.96 um at 2:1, and four rows on every side give a die of
# 136.08 x 69.12 um, 9,406 um2
[[goal]]
figure = "die_area_um2"
max = 9410
