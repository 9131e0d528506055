# Cluster sign-off
include = ["signoff/epc_cluster.limits.toml", "signoff/epc_cluster.bumps.toml"]
design = "design.json"
# The routed cluster holds over twice the tile's cells, whose whole run took 38 minutes
patience = 3

# The build folder, which a run on a layout built elsewhere sets with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/epc_cluster/1_synth.v"
def = "$build/epc_cluster/8_eco.def"
gds = "$build/epc_cluster/8_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/epc_cluster.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/epc_cluster_shift.sdc"]

# Hardened tile, timed by the views of its routed layout
[[macro]]
name = "epc_tile"
lef = "$build/epc_tile/views/epc_tile.lef"
gds = "$build/epc_tile/7_route.gds"
lib = { slow = "$build/epc_tile/views/epc_tile_SS.lib", typical = "$build/epc_tile/views/epc_tile_TT.lib", fast = "$build/epc_tile/views/epc_tile_FF.lib" }

# Instruction SRAM: the kit's view without its power groups, because the specification's macro
# power is added on top of it. The kit draws no layout for it, so it stays a black box in the GDS.
[[macro]]
name = "fakeram_256x128"
lib = { slow = "$build/epc_cluster/fakeram_256x128.lib", typical = "$build/epc_cluster/fakeram_256x128.lib", fast = "$build/epc_cluster/fakeram_256x128.lib" }

[[inserted]]
hold = { scan_en = 0, "epc_tile/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched after placement, through the tiles' own chains. The RTL ties each tile's scan inputs to 0, where the stitched chains drive them; with scan_en at 0 the tile's scan muxes take their functional inputs, so the tile inputs are compared as the RTL has them"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the cluster ports and released through the reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_bridge.request_q", "u_ring.u_bridge.acknowledge_q", "u_ring.u_bridge.core_down_q"]
modes = ["func"]
reason = "four-phase request and acknowledge between the ring and core clocks, and the core reset state seen by the ring"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_node.request_write", "u_ring.u_node.request_addr", "u_ring.u_node.request_wdata"]
to = ["u_ring.u_bridge.reg_write_q", "u_ring.u_bridge.reg_addr_q", "u_ring.u_bridge.reg_wdata_q"]
modes = ["func"]
reason = "the ring node holds its request until the acknowledge, and the core side loads it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_bridge.acknowledge_data", "u_ring.u_bridge.acknowledge_error"]
to = ["u_ring.u_bridge.response_data", "u_ring.u_bridge.response_error"]
modes = ["func"]
reason = "the core side holds its answer while the acknowledge is high and for at least 31 core cycles after a core reset drops it, about seven ring cycles, so a ring side that still takes that acknowledge loads the answer that it carried; the ring side loads the answer only on the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["u_ring.*"]
to = ["u_tile_*.scan_in*"]
modes = ["func"]
reason = "a scan chain link from a ring register into a tile, which carries data only in shift mode, where both ends run on scan_clk; in functional mode scan_en holds the tile's scan muxes on their functional inputs"

# A counter limit beyond every bench run. A tile passes at most 16 guard steps unexecuted in an
# emulated clock, so GUARD_MISS saturates after about 512 emulated clocks; the longest run has
# about 260 emulated clocks, most of them with no guard step skipped.
[[coverage.exclude]]
module = "epc_core_regs"
text = ["guard_miss_total[16]"]
reason = "GUARD_MISS saturates at 0xFFFF only after about 512 emulated clocks of skipped guard steps in every tile"

# Peak power from the sustained workload, every guard true, between the figures that the run
# prints once its pipeline is full and before it drains
[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# The bump feed points are written by the power grid stage and kept beside this file
[[rebuilt]]
committed = "signoff/epc_cluster.bumps.toml"
built = "$build/epc_cluster/bumps.toml"
