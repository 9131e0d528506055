# Cluster limits
kind = "block"
kit = "asap7"
# twice the estimate of 38,000 for the top's own logic
cells = 76000

[limits]
# 2.4% of VDD at 1.25 times peak, the top's share of 3%, is 1.92% at peak
ir_drop_pct = 1.92

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# instruction macro at full read rate, an estimate
macro_mw.fakeram_256x128 = 2.0

[[timing.clock]]
name = "core_clk"
modes = ["func", "shift"]
period_ns = 0.9
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["link_*"]
modes = ["func"]
input_ns = [0.0, 0.405]
output_ns = [0.0, 0.405]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["ctl_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# 8 tiles x 24 lanes
[[goal]]
figure = "bench_evaluations_per_cycle"
min = 192

[[goal]]
figure = "bench_cycles_per_emulated_clock"
max = 256

# Outline at RTL freeze: eight tiles with 10 um channels, the 40 um spine, the eight banks and
# their strips give a die of 614.3 x 530.3 um, 325,753 um2
[[goal]]
figure = "die_area_um2"
max = 325800
