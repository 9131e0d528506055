# Hold buffers by class of end

HOLD_DB ?= $(CLUSTER)/$(CLUSTER_FINAL).odb
HOLD_SPEF ?= $(CLUSTER)/$(CLUSTER_FINAL).spef
HOLD_REPORT ?= $(basename $(HOLD_DB))_hold_classes.txt
HOLD_MODES := func=$(epc_cluster_SDC) shift=$(epc_cluster_SHIFT_SDC)

.PHONY: hold-classes

# The layout is taken as it stands, so that the count starts no layout stage
hold-classes:
	INPUT=$(HOLD_DB) SPEF="$(HOLD_SPEF)" PLATFORM_DIR=$(PLATFORM_DIR) LIBS_FAST="$(LIBS_FF) $(epc_cluster_MACRO_LIBS_FF)" \
	    MODES="$(HOLD_MODES)" REPORT=$(HOLD_REPORT) $(PNR) scripts/hold_classes.tcl

# The tile's hold buffers, by the register that each chain serves
TILE_HOLD_DB ?= $(TILE)/7_route.odb
TILE_HOLD_SPEF ?= $(TILE)/7_route.spef
TILE_HOLD_REPORT ?= $(basename $(TILE_HOLD_DB))_hold_classes.txt

.PHONY: hold-classes-tile

hold-classes-tile:
	INPUT=$(TILE_HOLD_DB) SPEF="$(TILE_HOLD_SPEF)" PLATFORM_DIR=$(PLATFORM_DIR) LIBS_FAST="$(LIBS_FF)" \
	    MODES="func=$(epc_tile_SDC) shift=$(epc_tile_SHIFT_SDC)" REPORT=$(TILE_HOLD_REPORT) $(PNR) scripts/hold_classes.tcl
