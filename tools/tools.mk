# Tool commands and the rules that run them

SYNTH := TMPDIR=/tmp gatesyn
PNR := laypnr -exit -no_splash -threads $(THREADS)
SIM := poppy sim
EQUIV := eqcheck

# Skew bound of the tool's own tree builder, read by the cluster's clock tree stage, which also
# keeps the builder from copying the clock muxes and other gates of the clock network. At 40 ps
# the builder kept back 63 ps for routing (CTS-0911) and named about 74 ps as the bound that
# leaves it room.
CTS_TOOL_ARGS := -max_skew 75 -no_gate_clones
# The tile is synthesized at high effort. With the store's clock gates, its netlist at the default
# effort placed at 69.2% of the core frozen at release 1.0 in groups of 16 bits and at 68.0% in
# groups of 32, over the floorplan's band of 60 to 68%; at high effort the netlist of groups of 32
# has 5,227 um2 of cells against 5,353 and placed at 66.6% (trial layouts).
epc_tile_SYNTH_EFFORT := high
# Hold repair pads only the ends that miss the margin, read by the cluster's repair stages
HOLD_TOOL_ARGS := -hold_missed_only

space := $(subst ,, )
comma := ,

.DELETE_ON_ERROR:
.PHONY: FORCE
FORCE:

# Content stamps
# A stamp is rewritten only when the digest of its inputs and command changes, so a stage is
# redone after a change of content, and not after a mere touch or a checkout.
# $(1) stamp, $(2) input files, $(3) command words
define content_stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ printf '%s\n' '$(strip $(3))'; sha256sum $(2); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "stamp: $$@ changed"; fi
endef

# Synthesis of one level: $(1) is the level, with $(1)_TOP, _RTL, _PARAMS, _SDC and _KEEP set, and
# _SYNTH_EFFORT where the level is built at another effort than medium
define synthesis
$(1)_SYNTH_WORDS := -top $($(1)_TOP) -rtl "$($(1)_RTL)" -params "$($(1)_PARAMS)" \
    -libs "$(LIBS_SS) $($(1)_MACRO_LIBS_SS)" -lefs "$(TECH_LEF) $(CELL_LEFS) $($(1)_MACRO_LEFS)" \
    -sdc $($(1)_SDC) -dont_use "$(SYNTH_DONT_USE)" -keep_cells "$($(1)_KEEP)" \
    -tie_high "$(TIE_HIGH)" -tie_low "$(TIE_LOW)" -port_buffer $(PORT_BUFFER) \
    -slvt_share $(SLVT_SHARE) -effort $(or $($(1)_SYNTH_EFFORT),medium) -threads $(THREADS) -out $(BUILD)/$(1)

$(call content_stamp,$(BUILD)/$(1)/stamps/1_synth,tools/synth.tcl $($(1)_RTL) $($(1)_SDC) $(LIBS_SS) $($(1)_MACRO_LIBS_SS),$$($(1)_SYNTH_WORDS))

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/stamps/1_synth
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "synthesis: $(1), log in $(BUILD)/$(1)/logs/1_synth.log"
	@$(SYNTH) tools/synth.tcl $$($(1)_SYNTH_WORDS) > $(BUILD)/$(1)/logs/1_synth.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/logs/1_synth.log; exit 1; }
	@cat $(BUILD)/$(1)/1_synth.summary.txt
endef

# One stage of layout: $(1) level, $(2) stage, $(3) script, $(4) input file in the level's folder,
# $(5) further files that the script reads
define layout_stage
$(call content_stamp,$(BUILD)/$(1)/stamps/$(2),$(3) $(5) $(BUILD)/$(1)/$(4) $($(1)_SDC) $(LIBS_SS) $(LIBS_FF),$(PNR) $(3) $($(1)_TOP) $(DONT_USE) $(CTS_TOOL_ARGS) $(HOLD_TOOL_ARGS))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/stamps/$(2)
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "layout: $(1) $(2), log in $(BUILD)/$(1)/logs/$(2).log"
	@DESIGN_NAME=$($(1)_TOP) BLOCK_DIR=$(BUILD)/$(1) INPUT=$(BUILD)/$(1)/$(4) OUTPUT=$(BUILD)/$(1)/$(2) \
	SDC_FILE=$($(1)_SDC) PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF="$(TECH_LEF)" \
	CELL_LEFS="$(CELL_LEFS) $($(1)_MACRO_LEFS)" LIBS_SLOW="$(LIBS_SS) $($(1)_MACRO_LIBS_SS)" \
	LIBS_FAST="$(LIBS_FF) $($(1)_MACRO_LIBS_FF)" DONT_USE="$(DONT_USE)" CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)" HOLD_TOOL_ARGS="$(HOLD_TOOL_ARGS)" \
	$(PNR) -log $(BUILD)/$(1)/logs/$(2).log $(3) > /dev/null 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
	@test -f $$@
endef

# Views of a placed or routed level for the level above, one session a corner
# $(1) level, $(2) script, $(3) layout in the level's folder, $(4) corner, $(5) its libraries
define timing_view
$(call content_stamp,$(BUILD)/$(1)/stamps/view_$(4),$(2) $(BUILD)/$(1)/$(3) $($(1)_SDC) $(5),$(PNR) $(2) $(4))

$(BUILD)/$(1)/views/$($(1)_TOP)_$(4).lib: $(BUILD)/$(1)/stamps/view_$(4)
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/views
	@echo "views: $(1) $(4), log in $(BUILD)/$(1)/logs/view_$(4).log"
	@grep -v '^set_driving_cell' $($(1)_SDC) > $(BUILD)/$(1)/views/view.sdc
	@DESIGN_NAME=$($(1)_TOP) BLOCK_DIR=$(BUILD)/$(1) INPUT=$(BUILD)/$(1)/$(3) CORNER=$(4) \
	SDC_FILE=$(BUILD)/$(1)/views/view.sdc PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF="$(TECH_LEF)" \
	CELL_LEFS="$(CELL_LEFS) $($(1)_MACRO_LEFS)" LIBS_CORNER="$(5)" DONT_USE="$(DONT_USE)" \
	$(PNR) -log $(BUILD)/$(1)/logs/view_$(4).log $(2) > /dev/null 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/logs/view_$(4).log; exit 1; }
	@test -f $$@
endef

# Equivalence of a netlist and the RTL in function, with scan and test held off
# $(1) level, $(2) folder of the check, $(3) netlist, $(4) hints folder or nothing. The level
# gives _CLOCKS, _SCAN_ENABLE, _SCAN_OUTPUTS, and where it has them _TEST_MODE, _MACRO_LIBS_SS and
# _SCAN_TIES (MASTER/PIN/WIDTH: block inputs that the RTL ties to 0 and the layout's chains drive).
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs, the macro libraries among them, one level below.
define equivalence
$(2)/result.txt: $(3) $($(1)_RTL) scripts/netlist_without_scan.py
	@rm -rf $(2)
	@mkdir -p $(2)/in
	@echo "equivalence: $(1) $(3), log in $(2)/eq.log"
	$(if $($(1)_MACRO_LIBS_SS),@cp $($(1)_MACRO_LIBS_SS) $(2)/in/)
	@$(SYNTH) ref --top $($(1)_TOP) $(addprefix -G ,$($(1)_PARAMS)) \
	    $(addprefix --lib ,$(LIBS_SS) $(addprefix $(2)/in/,$(notdir $($(1)_MACRO_LIBS_SS)))) \
	    $(addprefix --remove-port ,$($(1)_SCAN_OUTPUTS)) -o $(2)/in/ref.v $($(1)_RTL) \
	    > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }
	@touch $(2)/in/ref.v.boxes
	@python3 scripts/netlist_without_scan.py $(3) $(2)/in/net.v $(addprefix --remove-port ,$($(1)_SCAN_OUTPUTS)) \
	    $(addprefix --tie-pin ,$($(1)_SCAN_TIES)) > $(2)/net.log 2>&1 || { cat $(2)/net.log; exit 1; }
	$(if $(4),@cp -r $(4) $(2)/in/hints)
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$($(1)_TOP)'"; \
	  echo "verilog_design2_top: '$($(1)_TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(LIBS_SS) $(addprefix in/,$(notdir $($(1)_MACRO_LIBS_SS)))))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(strip $($(1)_CLOCKS)))]"; \
	  $(if $(word 2,$($(1)_CLOCKS)),echo "control_rule: off";) \
	  echo "constants: {$(subst @, ,$(subst $(space),$(comma)@,$(addsuffix :@0,$($(1)_SCAN_ENABLE) $($(1)_TEST_MODE))))}"; \
	  echo "hints: [$(if $(4),'in/hints')]"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 900"; \
	  echo "report_json: report.json"; } > $(2)/job.yaml
	@cd $$$$(realpath $(2)) || exit 1; start=$$$$(date +%s); $(EQUIV) --config job.yaml > eq.log 2>&1; \
	    status=$$$$?; seconds=$$$$(($$$$(date +%s) - start)); \
	    case $$$$status in 0) verdict=equivalent;; 1) verdict=different;; 2) verdict=undecided;; *) verdict=error;; esac; \
	    echo "$$$$verdict, exit $$$$status, $$$$seconds s" > verdict.txt; \
	    grep 'Verdict' eq.log; echo "equivalence: $(1) $(notdir $(2)) $$$$verdict, exit $$$$status, $$$$seconds s"; \
	    test $$$$status -eq 0
	@cp $(2)/verdict.txt $$@
endef

# Runs of a bench in the simulator, one log a test: $(1) bench, with $(1)_SIM_FILES (a file
# list), $(1)_SIM_TOP and $(1)_SIM_TESTS. A run passes on exit 0 with BENCH PASS as its last word.
define simulation
.PHONY: sim-$(1)
sim-$(1): $($(1)_SIM_DEPS)
	@mkdir -p $(BUILD)/sim/$(1)
	@failed=0; \
	for test in $($(1)_SIM_TESTS); do \
	    $(SIM) -f $($(1)_SIM_FILES) --top $($(1)_SIM_TOP) --threads $(THREADS) --seed 1 \
	        +test=$$$$test > $(BUILD)/sim/$(1)/$$$$test.log 2>&1; \
	    status=$$$$?; \
	    if [ $$$$status -eq 0 ] && tail -1 $(BUILD)/sim/$(1)/$$$$test.log | grep -q 'BENCH PASS'; then \
	        echo "simulation: $(1) $$$$test passed"; \
	    else \
	        echo "simulation: $(1) $$$$test failed, exit $$$$status"; failed=$$$$((failed + 1)); \
	    fi; \
	done; \
	test $$$$failed -eq 0
endef
