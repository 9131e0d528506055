# Floorplan, scan and threshold checks

CHECKS := $(BUILD)/checks
CHECK_TILE := $(BUILD)/epc_tile
CHECK_CLUSTER := $(BUILD)/epc_cluster

.PHONY: check-floorplan-tile check-floorplan-cluster check-vt test-checks

check-floorplan-tile: $(CHECK_TILE)/4_place.odb
	INPUT=$< LIBS_SLOW="$(LIBS_SS)" $(PNR) scripts/check_floorplan.tcl

# The cluster's chains are stitched again after the clock tree, so its final layout is checked
check-floorplan-cluster: $(CHECK_CLUSTER)/$(CLUSTER_FINAL).odb
	INPUT=$< LIBS_SLOW="$(LIBS_SS)" $(PNR) scripts/check_floorplan.tcl

check-vt: $(CHECK_TILE)/4_place.v $(CHECK_CLUSTER)/4_place.v
	python3 scripts/check_vt.py --share $(SLVT_SHARE) $(CHECK_TILE)/4_place.v
	python3 scripts/check_vt.py --share $(SLVT_SHARE) $(CHECK_CLUSTER)/4_place.v

test-checks: $(CHECK_TILE)/4_place.odb $(CHECK_CLUSTER)/4_place.odb $(CHECK_TILE)/4_place.v $(CHECK_CLUSTER)/4_place.v
	PNR="$(PNR)" LIBS_SLOW="$(LIBS_SS)" SLVT_SHARE=$(SLVT_SHARE) CHECKS_DIR=$(CHECKS) \
	    TILE_DB=$(CHECK_TILE)/4_place.odb CLUSTER_DB=$(CHECK_CLUSTER)/4_place.odb \
	    TILE_NETLIST=$(CHECK_TILE)/4_place.v CLUSTER_NETLIST=$(CHECK_CLUSTER)/4_place.v \
	    scripts/test_checks.sh

# IR maps of both levels, and the sum of their drops at 1.25 times peak
IR_MAPS := $(BUILD)/ir_maps
IR_SUPPLY := 0.7
IR_TILE := $(BUILD)/signoff_tile/ir
IR_CLUSTER := $(BUILD)/signoff_cluster/ir

.PHONY: ir-maps test-ir-maps

ir-maps:
	python3 scripts/ir_maps.py --supply $(IR_SUPPLY) --out $(IR_MAPS) \
	    --level tile $(IR_TILE) signoff/epc_tile.limits.toml \
	    --level cluster $(IR_CLUSTER) signoff/epc_cluster.limits.toml

test-ir-maps:
	IR_SUPPLY=$(IR_SUPPLY) IR_TILE=$(IR_TILE) IR_DIR=$(IR_MAPS)/cases scripts/test_ir_maps.sh

# Equivalence of a cluster netlist that a test case wrote into EQ_CASES
EQ_CASES := $(BUILD)/eq_cases
EQ_CASE ?= unchanged
$(eval $(call equivalence,epc_cluster,$(EQ_CASES)/$(EQ_CASE),$(EQ_CASES)/$(EQ_CASE).v,$(CLUSTER)/1_synth.stages))

.PHONY: equivalence-case test-equivalence

equivalence-case: $(EQ_CASES)/$(EQ_CASE)/result.txt

# The netlist is taken as it stands, so that the test starts no synthesis
test-equivalence:
	@MAKE="$(MAKE)" EQ_CASES=$(EQ_CASES) CLUSTER_NETLIST=$(CLUSTER)/1_synth.v scripts/test_equivalence.sh

# Guard of the scan clock buffer script, on the placed cluster and on a broken copy of it
SCAN_CLOCK_CASES := $(BUILD)/scan_clock

.PHONY: test-scan-clock

test-scan-clock: $(CHECK_CLUSTER)/4_place.odb
	PNR="$(PNR)" CLUSTER_DB=$< SCAN_CLOCK_DIR=$(SCAN_CLOCK_CASES) scripts/test_scan_clock.sh

# Stop of the route stages on router violations, on a clean and a bad router report
ROUTER_CHECK_CASES := $(BUILD)/router_check

.PHONY: test-router-check

test-router-check:
	PNR="$(PNR)" ROUTER_CHECK_DIR=$(ROUTER_CHECK_CASES) scripts/test_router_check.sh
