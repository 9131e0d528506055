# isotherm-epc build

.DEFAULT_GOAL := all
BUILD := build
THREADS := 4

# ASAP7 platform
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Standard cells of one corner, LVT as base and SLVT beside it
asap7_libs = $(foreach vt,LVT SLVT, \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
LIBS_SS := $(call asap7_libs,SS)
LIBS_TT := $(call asap7_libs,TT)
LIBS_FF := $(call asap7_libs,FF)

# Cells kept out of every netlist
# Flops without a scan twin would survive the scan swap (DFFHQx4 has Q, the others are
# negative-edge, asynchronous or latches). The smallest gates crowd the pins, as the platform says.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx*

# Synthesis maps to plain flops, and the layout swaps them for scan flops
SYNTH_DONT_USE := $(DONT_USE) SDF*
TIE_HIGH := TIEHIx1_ASAP7_75t_L H
TIE_LOW := TIELOx1_ASAP7_75t_L L
PORT_BUFFER := BUFx2_ASAP7_75t_L
SLVT_SHARE := 0.32
# Limits of the cluster's core clock tree across the hierarchy, by corner, in ps (specification,
# Clock trees): skew of the late arrivals at the registers of the top and the tiles, and their
# mean insertion delay
CLOCK_TREE_LIMITS := MAX_SKEW_SS=90 MAX_SKEW_TT=70 MAX_SKEW_FF=60 \
    MAX_INSERTION_SS=750 MAX_INSERTION_TT=550 MAX_INSERTION_FF=450

include tools/tools.mk

# Evaluation tile
epc_tile_TOP := epc_tile
epc_tile_RTL := rtl/clock_gate.sv rtl/epc_lane_read.sv rtl/epc_lane.sv rtl/epc_tile.sv
epc_tile_PARAMS :=
epc_tile_SDC := constraints/epc_tile.sdc
epc_tile_SHIFT_SDC := constraints/epc_tile_shift.sdc
epc_tile_KEEP := ICG*
epc_tile_CLOCKS := clk
epc_tile_SCAN_ENABLE := scan_en
epc_tile_SCAN_OUTPUTS := scan_out
TILE := $(BUILD)/epc_tile
SCAN_SCRIPTS := flow/common/scan_swap.tcl flow/common/scan_stitch.tcl
OPEN_SCRIPT := flow/common/open.tcl
REPORT_SCRIPT := flow/common/report.tcl
ROUTE_SCRIPT := flow/common/route_steps.tcl

$(eval $(call synthesis,epc_tile))
$(eval $(call layout_stage,epc_tile,2_1_floorplan,flow/tile/floorplan.tcl,1_synth.v,$(OPEN_SCRIPT)))
$(eval $(call layout_stage,epc_tile,2_2_scan,flow/tile/scan.tcl,2_1_floorplan.odb,$(OPEN_SCRIPT) $(SCAN_SCRIPTS)))
$(eval $(call layout_stage,epc_tile,3_pdn,flow/tile/pdn.tcl,2_2_scan.odb,$(OPEN_SCRIPT)))
$(eval $(call layout_stage,epc_tile,4_place,flow/tile/place.tcl,3_pdn.odb,$(OPEN_SCRIPT) $(SCAN_SCRIPTS)))
$(eval $(call layout_stage,epc_tile,5_cts,flow/tile/cts.tcl,4_place.odb,$(OPEN_SCRIPT) $(REPORT_SCRIPT)))
$(eval $(call layout_stage,epc_tile,6_grt,flow/tile/global_route.tcl,5_cts.odb,$(OPEN_SCRIPT) $(REPORT_SCRIPT)))
$(eval $(call layout_stage,epc_tile,7_route,flow/tile/route.tcl,6_grt.odb,$(OPEN_SCRIPT) $(REPORT_SCRIPT) $(ROUTE_SCRIPT)))
$(eval $(call timing_view,epc_tile,flow/common/views.tcl,7_route.odb,SS,$(LIBS_SS)))
$(eval $(call timing_view,epc_tile,flow/common/views.tcl,7_route.odb,TT,$(LIBS_TT)))
$(eval $(call timing_view,epc_tile,flow/common/views.tcl,7_route.odb,FF,$(LIBS_FF)))
$(eval $(call equivalence,epc_tile,$(TILE)/eq_1_synth,$(TILE)/1_synth.v,$(TILE)/1_synth.stages))
$(eval $(call equivalence,epc_tile,$(TILE)/eq_4_place,$(TILE)/4_place.v,$(TILE)/1_synth.stages))
$(eval $(call equivalence,epc_tile,$(TILE)/eq_7_route,$(TILE)/7_route.v,$(TILE)/1_synth.stages))

# Trial sizes of the tile, which set LANES
TRIAL_LANES := 20 22 26 28
define tile_trial
epc_tile/lanes_$(1)_TOP := epc_tile
epc_tile/lanes_$(1)_RTL := $(epc_tile_RTL)
epc_tile/lanes_$(1)_PARAMS := LANES=$(1)
epc_tile/lanes_$(1)_SDC := $(epc_tile_SDC)
epc_tile/lanes_$(1)_KEEP := $(epc_tile_KEEP)
$$(eval $$(call synthesis,epc_tile/lanes_$(1)))
endef
$(foreach lanes,$(TRIAL_LANES),$(eval $(call tile_trial,$(lanes))))

$(TILE)/4_place.def $(TILE)/4_place.v: $(TILE)/4_place.odb
	@test -f $@
$(TILE)/7_route.def $(TILE)/7_route.v $(TILE)/7_route.spef: $(TILE)/7_route.odb
	@test -f $@
$(TILE)/views/epc_tile.lef: $(TILE)/views/epc_tile_SS.lib
	@test -f $@

# Routed tile with the cells' own layouts, merged by KLayout
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
$(TILE)/7_route.gds: $(TILE)/7_route.def flow/common/merge_gds.py
	@echo "gds: $@, log in $(TILE)/logs/7_route_gds.log"
	@klayout -zz -r flow/common/merge_gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$(TECH_LEF) $(CELL_LEFS)" -rd gds="$(CELL_GDS)" -rd def_file=$< -rd out=$@ \
	    > $(TILE)/logs/7_route_gds.log 2>&1 || { tail -20 $(TILE)/logs/7_route_gds.log; exit 1; }

# Picture of the routed tile, drawn by OpenROAD from the DEF and made small
$(TILE)/epc_tile.png: $(TILE)/7_route.def flow/tile/picture.tcl
	@echo "picture: $@"
	@QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" INPUT=$< \
	    OUTPUT=$(TILE)/reports/7_route.png openroad -exit -no_splash flow/tile/picture.tcl \
	    > $(TILE)/logs/picture.log 2>&1 || { tail -20 $(TILE)/logs/picture.log; exit 1; }
	@convert $(TILE)/reports/7_route.png -resize 600x $@

.PHONY: all epc_tile epc_tile-synth epc_tile-floorplan epc_tile-place epc_tile-cts epc_tile-grt
.PHONY: epc_tile-route epc_tile-gds epc_tile-views epc_tile-eq epc_tile-early epc_tile-sizes
.PHONY: epc_tile-picture epc_tile-signoff clean-epc_tile
epc_tile-synth: $(TILE)/1_synth.v
epc_tile-floorplan: $(TILE)/2_2_scan.odb
epc_tile-place: $(TILE)/4_place.def
epc_tile-cts: $(TILE)/5_cts.odb
epc_tile-grt: $(TILE)/6_grt.odb
epc_tile-route: $(TILE)/7_route.def
epc_tile-gds: $(TILE)/7_route.gds
epc_tile-views: $(TILE)/views/epc_tile.lef $(foreach corner,SS TT FF,$(TILE)/views/epc_tile_$(corner).lib)
epc_tile-picture: $(TILE)/epc_tile.png
epc_tile: epc_tile-gds epc_tile-views epc_tile-picture
epc_tile-eq: $(TILE)/eq_1_synth/result.txt $(TILE)/eq_4_place/result.txt $(TILE)/eq_7_route/result.txt

# Cells and area at each trial size, beside the RTL's own default
epc_tile-sizes: $(TILE)/1_synth.v $(foreach lanes,$(TRIAL_LANES),$(TILE)/lanes_$(lanes)/1_synth.v)
	@echo "default: $$(cat $(TILE)/1_synth.summary.txt)"
	@for lanes in $(TRIAL_LANES); do echo "LANES=$$lanes: $$(cat $(TILE)/lanes_$$lanes/1_synth.summary.txt)"; done

# Constraints and taps of the placed tile, before routing
epc_tile-early: $(TILE)/4_place.def
	signoff run signoff/epc_tile.toml --early $(TILE)/4_place.def --out $(BUILD)/signoff_early_tile

# Whole sign-off of the routed tile; it takes half an hour and much of the memory
epc_tile-signoff: $(TILE)/7_route.def $(TILE)/7_route.gds
	signoff run signoff/epc_tile.toml --out $(BUILD)/signoff_tile

clean-epc_tile:
	rm -rf $(TILE)

# Bench runs on the RTL
epc_tb_SIM_FILES := tb/epc_tb.f
epc_tb_SIM_TOP := epc_tb
epc_tb_SIM_TESTS := workload guards exchange stores load link control ring reset_core reset_ring bist bist_stuck
$(eval $(call simulation,epc_tb))

all: epc_tile epc_tile-eq

-include flow/cluster/cluster.mk
include scripts/checks.mk
include scripts/hold.mk
include tools/checks.mk
include tools/bist.mk

# Hand-off views of both levels: layout, abstract, timing models of the three corners, routed
# netlist, extracted wires and the constraints of both modes, with their digests
HANDOFF := $(BUILD)/handoff
# $(1) level, $(2) its last stage, $(3) its constraints
define handoff_level
$(HANDOFF)/$(1)/SHA256SUMS: $(BUILD)/$(1)/$(2).gds $(BUILD)/$(1)/views/$(1).lef \
    $(foreach corner,SS TT FF,$(BUILD)/$(1)/views/$(1)_$(corner).lib) $(BUILD)/$(1)/$(2).v \
    $(BUILD)/$(1)/$(2).spef $(3)
	@rm -rf $$(@D)
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/$(2).gds $$(@D)/$(1).gds
	cp $(BUILD)/$(1)/views/$(1).lef $(foreach corner,SS TT FF,$(BUILD)/$(1)/views/$(1)_$(corner).lib) $$(@D)/
	cp $(BUILD)/$(1)/$(2).v $$(@D)/$(1).v
	cp $(BUILD)/$(1)/$(2).spef $$(@D)/$(1).spef
	cp $(3) $$(@D)/
	cd $$(@D) && sha256sum $$$$(ls | grep -v SHA256SUMS) > SHA256SUMS
endef
$(eval $(call handoff_level,epc_tile,7_route,constraints/epc_tile.sdc constraints/epc_tile_shift.sdc))
$(eval $(call handoff_level,epc_cluster,$(CLUSTER_FINAL),constraints/epc_cluster.sdc constraints/epc_cluster_shift.sdc))

.PHONY: handoff
handoff: $(HANDOFF)/epc_tile/SHA256SUMS $(HANDOFF)/epc_cluster/SHA256SUMS

all: handoff

# Continuous integration
# Five lanes of one step at a time, whose threads add up to the machine's 15 cores. Cluster steps
# ask for the tile's views first, so that make does not build a view and the cluster at once.
CI := $(BUILD)/ci
CI_FUNCTION_CHECKS := lock,design,bench,mutants,coverage
CI_FUNCTION_CORES := 3
CI_RUN_CORES := 3
CI_CHECK_CORES := $(THREADS)

.PHONY: ci ci-flow ci-runs ci-checks ci-drawings ci-tile-views ci-function-tile ci-function-cluster
.PHONY: ci-early-tile ci-layout-tile ci-early-cluster ci-flat-timing ci-test-flat-timing

ci: ci-flow ci-function-cluster ci-runs ci-checks ci-drawings

# Flow of both levels, then the scan shift through the cluster's final netlist
ci-flow: $(TILE)/7_route.def .WAIT ci-tile-views .WAIT $(CLUSTER)/$(CLUSTER_FINAL).v $(TILE)/7_route.v \
    .WAIT scan-sim-cluster

# Function checks of the tile, its routed layout's checks and the cluster's early run
ci-runs: ci-function-tile .WAIT ci-layout-tile .WAIT ci-early-cluster

# Own checks and equivalence, in the order in which the flow writes their inputs
ci-checks: test-router-check .WAIT $(TILE)/eq_1_synth/result.txt .WAIT ci-early-tile \
    .WAIT $(TILE)/4_place.v .WAIT test-own-checks .WAIT $(TILE)/eq_4_place/result.txt \
    .WAIT $(TILE)/7_route.v .WAIT scan-sim-tile .WAIT $(TILE)/eq_7_route/result.txt \
    .WAIT ci-tile-views .WAIT $(CLUSTER)/1_synth.v .WAIT reset-xcheck \
    .WAIT $(CLUSTER)/eq_1_synth/result.txt .WAIT test-equivalence \
    .WAIT test-checks .WAIT test-scan-clock .WAIT $(CLUSTER)/eq_4_place/result.txt \
    .WAIT ci-flat-timing .WAIT ci-test-flat-timing .WAIT $(CLUSTER)/eq_$(CLUSTER_FINAL)/result.txt

# GDS and pictures of both levels on one thread
ci-drawings: export MAGICK_THREAD_LIMIT := 1
ci-drawings: $(TILE)/7_route.gds .WAIT $(TILE)/epc_tile.png .WAIT ci-tile-views .WAIT $(CLUSTER)/epc_cluster.png \
    .WAIT $(CLUSTER)/$(CLUSTER_FINAL).gds .WAIT $(CLUSTER)/epc_cluster_route.png

# Tile views, one at a time
ci-tile-views: $(TILE)/views/epc_tile_SS.lib .WAIT $(TILE)/views/epc_tile_FF.lib .WAIT \
    $(TILE)/views/epc_tile_TT.lib .WAIT $(TILE)/views/epc_tile.lef

# Function checks, which need only the sources
ci-function-tile:
	signoff run signoff/epc_tile.toml -j $(CI_FUNCTION_CORES) --only $(CI_FUNCTION_CHECKS) --out $(CI)/function_tile

ci-function-cluster:
	signoff run signoff/epc_cluster.toml -j $(CI_FUNCTION_CORES) --only $(CI_FUNCTION_CHECKS) \
	    --out $(CI)/function_cluster

# Early runs and the routed tile's layout checks
ci-early-tile: $(TILE)/4_place.def
	signoff run signoff/epc_tile.toml -j $(CI_CHECK_CORES) --early $(TILE)/4_place.def --out $(CI)/early_tile

ci-layout-tile: $(TILE)/7_route.def $(TILE)/7_route.gds
	signoff run signoff/epc_tile.toml -j $(CI_RUN_CORES) --only placement,macros,grid,routing,slack \
	    --out $(CI)/layout_tile

ci-early-cluster: ci-tile-views .WAIT $(CLUSTER)/4_place.def
	signoff run signoff/epc_cluster.toml -D build=$(BUILD) -j $(CI_RUN_CORES) --early $(CLUSTER)/4_place.def \
	    --out $(CI)/early_cluster

# Flat timing and its cases, each in a make of its own
# Their settings take the routed top's extraction only if it exists when make starts, which in a
# fresh build it does not, so a second make reads them once the flow has written it.
CI_FLAT_INPUTS := $(CLUSTER)/$(CLUSTER_FINAL).v $(CLUSTER)/$(CLUSTER_FINAL).spef $(TILE)/7_route.v \
    $(TILE)/7_route.spef

ci-flat-timing: ci-tile-views .WAIT $(CI_FLAT_INPUTS)
	$(MAKE) --no-print-directory flat-timing FLAT_CLUSTER_SPEF=$(CLUSTER)/$(CLUSTER_FINAL).spef

ci-test-flat-timing: ci-tile-views .WAIT $(CI_FLAT_INPUTS)
	$(MAKE) --no-print-directory test-flat-timing FLAT_CLUSTER_SPEF=$(CLUSTER)/$(CLUSTER_FINAL).spef

# Sign-off of both levels, then the project's checks on the same build
# Every step runs, and the target fails at the end on any failure. The whole runs write their
# figures to runs/signoff.csv, which is committed with the run's record.
SIGNOFF_CORES := 12
SIGNOFF_LOGS := $(BUILD)/signoff_logs
SIGNOFF_CHECKS := flat-timing scan-sim-tile scan-sim-cluster reset-xcheck check-floorplan-tile \
    check-floorplan-cluster check-vt ir-maps bist-sim-cluster

.PHONY: signoff signoff-run-tile signoff-run-cluster signoff-checks

signoff: epc_tile epc_cluster .WAIT signoff-run-tile .WAIT signoff-run-cluster .WAIT signoff-checks
	@echo "signoff: results"
	@failed=0; \
	for level in epc_tile epc_cluster; do \
	    verdict=$$(grep '^SIGNOFF ' $(SIGNOFF_LOGS)/$$level.log 2> /dev/null | tail -n 1); \
	    echo "  $${verdict:-$$level: no verdict line, log $(SIGNOFF_LOGS)/$$level.log}"; \
	    [ "$$(cat $(SIGNOFF_LOGS)/$$level.exit 2> /dev/null)" = 0 ] || failed=$$((failed + 1)); \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
	    status=$$(cat $(SIGNOFF_LOGS)/$$check.exit 2> /dev/null); \
	    if [ "$$status" = 0 ]; then \
	        echo "  $$check: pass"; \
	    elif [ -n "$$status" ]; then \
	        echo "  $$check: FAIL, exit $$status"; failed=$$((failed + 1)); \
	    else \
	        echo "  $$check: FAIL, not run"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "signoff: $$failed failed"; exit 1; fi

# Whole runs, whose exit status and output are kept for the results
signoff-run-tile:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/epc_tile.exit
	{ signoff run signoff/epc_tile.toml --record -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_tile; \
	    echo $$? > $(SIGNOFF_LOGS)/epc_tile.exit; } 2>&1 | tee $(SIGNOFF_LOGS)/epc_tile.log

signoff-run-cluster:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/epc_cluster.exit
	{ signoff run signoff/epc_cluster.toml -D build=$(BUILD) --record -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_cluster; \
	    echo $$? > $(SIGNOFF_LOGS)/epc_cluster.exit; } 2>&1 | tee $(SIGNOFF_LOGS)/epc_cluster.log

# Own checks, each in a make of its own, so that a failure stops none of the others
signoff-checks:
	mkdir -p $(SIGNOFF_LOGS); \
	for check in $(SIGNOFF_CHECKS); do \
	    echo "signoff: $$check"; \
	    $(MAKE) --no-print-directory $$check FLAT_CLUSTER_SPEF=$(CLUSTER)/$(CLUSTER_FINAL).spef; \
	    echo $$? > $(SIGNOFF_LOGS)/$$check.exit; \
	done
