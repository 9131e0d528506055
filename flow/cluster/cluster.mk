# Processor cluster

CLUSTER := $(BUILD)/epc_cluster
epc_cluster_TOP := epc_cluster
epc_cluster_RTL := $(filter-out rtl/epc_tile.sv rtl/epc_lane.sv rtl/epc_lane_read.sv,$(sort $(wildcard rtl/*.sv)))
epc_cluster_SDC := constraints/epc_cluster.sdc
epc_cluster_SHIFT_SDC := constraints/epc_cluster_shift.sdc
epc_cluster_KEEP := ICG* INVx2_ASAP7_75t_L AO22x2_ASAP7_75t_L

# Macro views: the placed tile's, and the SRAM's Liberty without its power groups, since sign-off
# adds the specification's macro power on top of what a view carries
epc_cluster_TILE_VIEWS ?= $(TILE)/views
epc_cluster_TILE_LEF ?= $(epc_cluster_TILE_VIEWS)/epc_tile.lef
epc_cluster_TILE_LIB_SS ?= $(epc_cluster_TILE_VIEWS)/epc_tile_SS.lib
epc_cluster_TILE_LIB_FF ?= $(epc_cluster_TILE_VIEWS)/epc_tile_FF.lib
CLUSTER_SRAM_LEF := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
CLUSTER_SRAM_LIB := $(CLUSTER)/fakeram_256x128.lib
epc_cluster_MACRO_LEFS := $(CLUSTER_SRAM_LEF) $(epc_cluster_TILE_LEF)
epc_cluster_MACRO_LIBS_SS := $(epc_cluster_TILE_LIB_SS) $(CLUSTER_SRAM_LIB)
epc_cluster_MACRO_LIBS_FF := $(epc_cluster_TILE_LIB_FF) $(CLUSTER_SRAM_LIB)
CLUSTER_VIEWS := $(epc_cluster_MACRO_LEFS) $(epc_cluster_MACRO_LIBS_SS) $(epc_cluster_TILE_LIB_FF)

$(CLUSTER_SRAM_LIB): flow/cluster/liberty_without_power.tcl $(LIB_DIR)/fakeram_256x128.lib
	@mkdir -p $(@D)
	tclsh flow/cluster/liberty_without_power.tcl $(LIB_DIR)/fakeram_256x128.lib $@

# Synthesis; the reset synchronizers need the kit's one flop with an asynchronous reset
CLUSTER_SAVED_DONT_USE := $(SYNTH_DONT_USE)
SYNTH_DONT_USE := $(filter-out DFFASRHQN*,$(SYNTH_DONT_USE))
$(eval $(call synthesis,epc_cluster))
SYNTH_DONT_USE := $(CLUSTER_SAVED_DONT_USE)

# Layout stages
CLUSTER_COMMON := $(OPEN_SCRIPT) $(CLUSTER_VIEWS)
$(eval $(call layout_stage,epc_cluster,2_floorplan,flow/cluster/floorplan.tcl,1_synth.v,$(CLUSTER_COMMON) flow/common/scan_swap.tcl))
$(eval $(call layout_stage,epc_cluster,3_pdn,flow/cluster/pdn.tcl,2_floorplan.odb,$(CLUSTER_COMMON)))
$(eval $(call layout_stage,epc_cluster,4_place,flow/cluster/place.tcl,3_pdn.odb,$(CLUSTER_COMMON) flow/cluster/scan_chains.tcl))

CLUSTER_REPORTS := $(REPORT_SCRIPT) flow/cluster/macro_report.tcl
$(eval $(call layout_stage,epc_cluster,5_cts,flow/cluster/cts.tcl,4_place.odb,$(CLUSTER_COMMON) $(CLUSTER_REPORTS) $(epc_cluster_SHIFT_SDC) flow/cluster/scan_order.tcl flow/cluster/scan_clock.tcl flow/cluster/clock_balance.tcl))
$(eval $(call layout_stage,epc_cluster,6_grt,flow/cluster/global_route.tcl,5_cts.odb,$(CLUSTER_COMMON) $(CLUSTER_REPORTS)))
$(eval $(call layout_stage,epc_cluster,7_route,flow/cluster/route.tcl,6_grt.odb,$(CLUSTER_COMMON) $(CLUSTER_REPORTS) $(ROUTE_SCRIPT)))
# Hold ECO on the routed database, which reads the routed layout's extraction
$(eval $(call layout_stage,epc_cluster,8_eco,flow/cluster/eco.tcl,7_route.odb,$(CLUSTER_COMMON) $(CLUSTER_REPORTS) $(ROUTE_SCRIPT) $(epc_cluster_SHIFT_SDC) $(CLUSTER)/7_route.spef))
# The last stage, whose layout every later step takes
CLUSTER_FINAL := 8_eco

$(CLUSTER)/3_pdn.def $(CLUSTER)/bumps.toml: $(CLUSTER)/3_pdn.odb
	@test -f $@
$(CLUSTER)/4_place.def $(CLUSTER)/4_place.v: $(CLUSTER)/4_place.odb
	@test -f $@

$(CLUSTER)/7_route.def $(CLUSTER)/7_route.v $(CLUSTER)/7_route.spef: $(CLUSTER)/7_route.odb
	@test -f $@
$(CLUSTER)/8_eco.def $(CLUSTER)/8_eco.v $(CLUSTER)/8_eco.spef: $(CLUSTER)/8_eco.odb
	@test -f $@

# Equivalence of each netlist with the RTL in function. The RTL ties the tiles' scan inputs to 0,
# where the layout's chains drive them, so the copy of a layout netlist ties them as well. The
# layout's netlists also take the synthesis stages as hints: without them the proof of the placed
# cluster found no relation between the registers and stayed open.
epc_cluster_CLOCKS := clk ring_clk scan_clk
epc_cluster_SCAN_ENABLE := scan_en
epc_cluster_TEST_MODE := test_mode
epc_cluster_SCAN_OUTPUTS := scan_out
epc_cluster_SCAN_TIES := epc_tile/scan_in/8
CLUSTER_EQ_STAGES := 1_synth 4_place $(CLUSTER_FINAL)
$(foreach stage,$(CLUSTER_EQ_STAGES),$(eval $(call equivalence,epc_cluster,$(CLUSTER)/eq_$(stage),$(CLUSTER)/$(stage).v,$(CLUSTER)/1_synth.stages)))

# Views of the routed cluster for the chip, one session a corner, as the tile's
epc_cluster_TILE_LIB_TT ?= $(epc_cluster_TILE_VIEWS)/epc_tile_TT.lib
$(eval $(call timing_view,epc_cluster,flow/common/views.tcl,$(CLUSTER_FINAL).odb,SS,$(LIBS_SS) $(epc_cluster_TILE_LIB_SS) $(CLUSTER_SRAM_LIB)))
$(eval $(call timing_view,epc_cluster,flow/common/views.tcl,$(CLUSTER_FINAL).odb,TT,$(LIBS_TT) $(epc_cluster_TILE_LIB_TT) $(CLUSTER_SRAM_LIB)))
$(eval $(call timing_view,epc_cluster,flow/common/views.tcl,$(CLUSTER_FINAL).odb,FF,$(LIBS_FF) $(epc_cluster_TILE_LIB_FF) $(CLUSTER_SRAM_LIB)))
$(CLUSTER)/views/epc_cluster.lef: $(CLUSTER)/views/epc_cluster_SS.lib
	@test -f $@

# Routed cluster with the cells' and the tile's own layouts, merged by KLayout. The SRAM has no
# drawn layout in the kit, so its LEF abstract stands in for it as a black box.
CLUSTER_BLACK_BOXES := fakeram_256x128
$(CLUSTER)/$(CLUSTER_FINAL).gds: $(CLUSTER)/$(CLUSTER_FINAL).def $(TILE)/7_route.gds flow/common/merge_gds.py
	@echo "gds: $@, log in $(CLUSTER)/logs/gds.log"
	@klayout -zz -r flow/common/merge_gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(epc_cluster_MACRO_LEFS)" -rd gds="$(CELL_GDS) $(TILE)/7_route.gds" \
	    -rd black_boxes="$(CLUSTER_BLACK_BOXES)" -rd def_file=$< -rd out=$@ \
	    > $(CLUSTER)/logs/gds.log 2>&1 || { tail -20 $(CLUSTER)/logs/gds.log; exit 1; }

# Picture of the routed cluster at 0.5 um a pixel, made small
$(CLUSTER)/epc_cluster_route.png: $(CLUSTER)/$(CLUSTER_FINAL).def flow/cluster/picture.tcl
	@echo "picture: $@"
	@LEFS="$(TECH_LEF) $(CELL_LEFS) $(epc_cluster_MACRO_LEFS)" PICTURE_DEF=$< PICTURE=$(CLUSTER)/reports/$(CLUSTER_FINAL).png \
	    PICTURE_RESOLUTION=0.5 QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/cluster/picture.tcl \
	    > $(CLUSTER)/logs/picture_route.log 2>&1 || { tail -20 $(CLUSTER)/logs/picture_route.log; exit 1; }
	@convert $(CLUSTER)/reports/$(CLUSTER_FINAL).png -resize 900x $@

# Picture of the placed cluster, drawn at 0.25 um a pixel so that the cells show, then made small
$(CLUSTER)/epc_cluster.png: $(CLUSTER)/4_place.def flow/cluster/picture.tcl
	@echo "picture: $@"
	@LEFS="$(TECH_LEF) $(CELL_LEFS) $(epc_cluster_MACRO_LEFS)" PICTURE_DEF=$< PICTURE=$(CLUSTER)/epc_cluster_full.png \
	    PICTURE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/cluster/picture.tcl \
	    > $(CLUSTER)/logs/picture.log 2>&1 || { tail -20 $(CLUSTER)/logs/picture.log; exit 1; }
	@convert $(CLUSTER)/epc_cluster_full.png -resize 900x $@

# Bump feed points for sign-off, kept beside the configuration so that every run can read them
signoff/epc_cluster.bumps.toml: $(CLUSTER)/bumps.toml
	cp $< $@

.PHONY: epc_cluster epc_cluster-synth epc_cluster-floorplan epc_cluster-pdn epc_cluster-place
.PHONY: epc_cluster-cts epc_cluster-grt epc_cluster-route epc_cluster-eco epc_cluster-gds epc_cluster-route-picture
.PHONY: epc_cluster-picture epc_cluster-bumps epc_cluster-early epc_cluster-signoff epc_cluster-eq
.PHONY: epc_cluster-views clean-epc_cluster
epc_cluster-synth: $(CLUSTER)/1_synth.v
epc_cluster-floorplan: $(CLUSTER)/2_floorplan.odb
epc_cluster-pdn: $(CLUSTER)/3_pdn.odb
epc_cluster-place: $(CLUSTER)/4_place.def
epc_cluster-cts: $(CLUSTER)/5_cts.odb
epc_cluster-grt: $(CLUSTER)/6_grt.odb
epc_cluster-route: $(CLUSTER)/7_route.def
epc_cluster-eco: $(CLUSTER)/8_eco.def
epc_cluster-gds: $(CLUSTER)/$(CLUSTER_FINAL).gds
epc_cluster-picture: $(CLUSTER)/epc_cluster.png
epc_cluster-route-picture: $(CLUSTER)/epc_cluster_route.png
epc_cluster-bumps: signoff/epc_cluster.bumps.toml
epc_cluster-views: $(CLUSTER)/views/epc_cluster.lef $(foreach corner,SS TT FF,$(CLUSTER)/views/epc_cluster_$(corner).lib)
epc_cluster-eq: $(foreach stage,$(CLUSTER_EQ_STAGES),$(CLUSTER)/eq_$(stage)/result.txt)
epc_cluster: epc_cluster-place epc_cluster-picture epc_cluster-gds epc_cluster-route-picture

# Constraints and taps of the placed cluster, before routing
epc_cluster-early: $(CLUSTER)/4_place.def $(CLUSTER_VIEWS)
	signoff run signoff/epc_cluster.toml --early $(CLUSTER)/4_place.def --out $(BUILD)/signoff_early_cluster

# Whole sign-off of the routed cluster
epc_cluster-signoff: $(CLUSTER)/$(CLUSTER_FINAL).def $(CLUSTER)/$(CLUSTER_FINAL).gds $(CLUSTER_VIEWS)
	signoff run signoff/epc_cluster.toml --out $(BUILD)/signoff_cluster

clean-epc_cluster:
	rm -rf $(CLUSTER)/stamps $(CLUSTER)/logs $(CLUSTER)/reports $(CLUSTER)/*.odb $(CLUSTER)/*.def

all: epc_cluster
