# Scan shift and reset checks in the simulator

SIM_CHECKS := $(BUILD)/sim_checks
SIM_CHECK_TILE := $(BUILD)/epc_tile
SIM_CHECK_CLUSTER := $(BUILD)/epc_cluster

SIM_CHECK_ENV := CHECK_SIM=tools/check_sim.sh THREADS=$(THREADS) LIBERTY="$(LIBS_SS)"

.PHONY: scan-sim-tile scan-sim-cluster reset-xcheck test-own-checks

# The netlists are taken as they stand, so that no check starts a layout stage
scan-sim-tile:
	@$(SIM_CHECK_ENV) scripts/scan_shift_check.sh scan_shift_tile_tb epc_tile 8 $(SIM_CHECKS)/scan_tile \
	    $(SIM_CHECK_TILE)/7_route.v

scan-sim-cluster:
	@$(SIM_CHECK_ENV) scripts/scan_shift_check.sh scan_shift_cluster_tb epc_cluster 64 \
	    $(SIM_CHECKS)/scan_cluster $(SIM_CHECK_CLUSTER)/$(CLUSTER_FINAL).v $(SIM_CHECK_TILE)/7_route.v

reset-xcheck:
	@$(SIM_CHECK_ENV) scripts/reset_xcheck.sh $(SIM_CHECKS)/reset_rtl $(sort $(wildcard rtl/*.sv))
	@$(SIM_CHECK_ENV) scripts/reset_xcheck.sh $(SIM_CHECKS)/reset_netlist $(SIM_CHECK_CLUSTER)/1_synth.v \
	    $(epc_tile_RTL)

test-own-checks:
	@$(SIM_CHECK_ENV) SIM_CHECKS_DIR=$(SIM_CHECKS) TILE_NETLIST=$(SIM_CHECK_TILE)/4_place.v \
	    scripts/test_own_checks.sh

# Flat timing of the cluster, with the routed tile's netlist and wires in every copy
FLAT_TIMING := $(BUILD)/flat_timing
FLAT_TILE := $(BUILD)/epc_tile
FLAT_CLUSTER := $(BUILD)/epc_cluster
FLAT_MODES := func=constraints/epc_cluster.sdc shift=constraints/epc_cluster_shift.sdc
# The routed cluster once its SPEF exists, else its latest database with wires estimated, and
# clocks ideal until it has a tree
FLAT_CLUSTER_SPEF ?= $(wildcard $(FLAT_CLUSTER)/$(CLUSTER_FINAL).spef)
FLAT_CLUSTER_DB ?= $(lastword $(wildcard $(addprefix $(FLAT_CLUSTER)/,4_place.odb 5_cts.odb 6_grt.odb)))
FLAT_CLUSTER_TREE ?= $(if $(filter %/4_place.odb,$(FLAT_CLUSTER_DB)),0,1)
FLAT_ENV := PNR="$(PNR)" PLATFORM_DIR=$(PLATFORM_DIR) LIBS_SS="$(LIBS_SS)" LIBS_TT="$(LIBS_TT)" \
    LIBS_FF="$(LIBS_FF)" MACRO_LIBS=$(FLAT_CLUSTER)/fakeram_256x128.lib TOP=epc_cluster \
    TOP_NETLIST=$(FLAT_CLUSTER)/$(CLUSTER_FINAL).v TOP_SPEF=$(FLAT_CLUSTER_SPEF) TOP_DB=$(FLAT_CLUSTER_DB) \
    TOP_CLOCK_TREE=$(FLAT_CLUSTER_TREE) BLOCK=epc_tile BLOCK_NETLIST=$(FLAT_TILE)/7_route.v \
    BLOCK_SPEF=$(FLAT_TILE)/7_route.spef $(CLOCK_TREE_LIMITS)

.PHONY: flat-timing test-flat-timing

# The layouts are taken as they stand, so that no check starts a layout stage
flat-timing:
	@$(FLAT_ENV) MODES="$(FLAT_MODES)" FLAT_DIR=$(FLAT_TIMING) scripts/flat_timing.sh

test-flat-timing:
	@$(FLAT_ENV) FLAT_DIR=$(FLAT_TIMING)/cases scripts/test_flat_timing.sh
