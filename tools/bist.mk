# SRAM BIST on the final netlists in the simulator

BIST_SIM_DIR ?= $(BUILD)/sim_checks/bist_cluster
BIST_CLUSTER_NETLIST ?= $(BUILD)/epc_cluster/$(CLUSTER_FINAL).v
BIST_TILE_NETLIST ?= $(BUILD)/epc_tile/7_route.v

.PHONY: bist-sim-cluster

# The netlists are taken as they stand, so that the check starts no layout stage
bist-sim-cluster:
	@CHECK_SIM=tools/check_sim.sh THREADS=$(THREADS) LIBERTY="$(LIBS_SS)" \
	    scripts/bist_netlist.sh $(BIST_SIM_DIR) $(BIST_CLUSTER_NETLIST) $(BIST_TILE_NETLIST)
