# Tile sign-off
include = "signoff/epc_tile.limits.toml"
design = "designs/epc_tile.json"

[files]
synth = "build/epc_tile/1_synth.v"
def = "build/epc_tile/7_route.def"
gds = "build/epc_tile/7_route.gds"

[[mode]]
name = "func"
sdc = ["constraints/epc_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/epc_tile_shift.sdc"]

# Port budgets of the tile. The instruction words come from the SRAMs with 0.40 ns used outside,
# and change no earlier than 0.10 ns after the clock, which the SRAM's clock to output (0.196 ns
# at its early derate) gives in both modes. The east edge splits the period with the spine, and
# shift gives every port 40% of its period.
[[timing.port]]
name = ["instr_word*"]
modes = ["func"]
input_ns = [0.1, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["instr_word*"]
modes = ["shift"]
input_ns = [0.1, 4.0]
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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched after placement"

# Peak power from the sustained workload, every guard true, between the figures that the run
# prints once its pipeline is full and before it drains
[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
