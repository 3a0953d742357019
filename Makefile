#------------------------------------------------------------------------------
# Makefile
# Build flow of the plrx block
#------------------------------------------------------------------------------
include tools/tools.mk

TOP       := plrx
THREADS   ?= 8
BUILD     := build
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR  := $(BUILD)/flow
STAMP_DIR := $(BUILD)/stamps

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC  := constraints/plrx_func.sdc
NETLIST   := $(SYNTH_DIR)/$(TOP)_synth.v
VIEW_DIR  := $(BUILD)/views

.PHONY: all synth floorplan pdn place cts route gds signoff views \
        check_floorplan check_floorplan_bad picture clean_flow FORCE

all: place

#==============================================================================
# Content stamps
#==============================================================================
# A stage depends on the checksums of its inputs, so it reruns when their
# content changes and not when a file is only touched or rewritten alike.
stamps = $(foreach file,$(1),$(STAMP_DIR)/$(file).md5)

$(STAMP_DIR)/%.md5: % FORCE
	@mkdir -p $(dir $@)
	@md5sum $< > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

FORCE:

#==============================================================================
# Synthesis
#==============================================================================
synth: $(NETLIST)

$(NETLIST): $(call stamps,$(RTL_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT) tools/tools.mk design.json)
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) $(NETLIST) $(TOP) $(SDC_FUNC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || (tail -20 $(SYNTH_DIR)/synth.log; false)
	@grep -h "^wns" $(SYNTH_DIR)/wns.rpt || true

#==============================================================================
# Run-time views
#==============================================================================
# Copies of the single-port memory views whose read-port load limit is read
# in the unit of their delay tables. The kit's value of 6.4e-14 pF stops
# every repair at those pins.
PLATFORM_LIB   := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
MEMORY_MACROS  := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
MEMORY_VIEWS   := $(foreach macro,$(MEMORY_MACROS),$(foreach corner,slow_1p08V_125C fast_1p32V_m55C,$(VIEW_DIR)/$(macro)_$(corner).lib))

.SECONDARY: $(MEMORY_VIEWS)

$(VIEW_DIR)/%.lib: $(PLATFORM_LIB)/%.lib
	@mkdir -p $(VIEW_DIR)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' $< > $@

#==============================================================================
# Layout stages
#==============================================================================
# run_stage SCRIPT, OUTPUT, INPUT
define run_stage
	@mkdir -p $(FLOW_DIR)
	FLOW_BUILD=$(FLOW_DIR) FLOW_VIEWS=$(VIEW_DIR) FLOW_NETLIST=$(NETLIST) FLOW_IN=$(3) FLOW_OUT=$(FLOW_DIR)/$(2) \
	FLOW_HOOKS=$(LAYOUT_HOOKS) $(LAYOUT_RUN) flow/$(1).tcl > $(FLOW_DIR)/$(2).log 2>&1 \
	  || (tail -20 $(FLOW_DIR)/$(2).log; false)
endef

SETUP := flow/setup.tcl $(wildcard $(LAYOUT_HOOKS)/*.tcl) tools/tools.mk $(MEMORY_VIEWS)

floorplan: $(FLOW_DIR)/1_floorplan.odb
pdn:       $(FLOW_DIR)/2_pdn.odb
place:     $(FLOW_DIR)/3_place.odb

$(FLOW_DIR)/1_floorplan.odb: $(call stamps,$(NETLIST) $(SETUP) flow/floorplan.tcl flow/scan.tcl $(SDC_FUNC))
	$(call run_stage,floorplan,1_floorplan,)

$(FLOW_DIR)/2_pdn.odb: $(call stamps,$(FLOW_DIR)/1_floorplan.odb $(SETUP) flow/pdn.tcl)
	$(call run_stage,pdn,2_pdn,$(FLOW_DIR)/1_floorplan.odb)

$(FLOW_DIR)/3_place.odb: $(call stamps,$(FLOW_DIR)/2_pdn.odb $(SETUP) flow/place.tcl flow/scan.tcl $(SDC_FUNC))
	$(call run_stage,place,3_place,$(FLOW_DIR)/2_pdn.odb)
	@cat $(FLOW_DIR)/reports/3_place_summary.txt

cts route gds signoff views:
	@echo "$@: not part of the flow yet"; false

clean_flow:
	rm -rf $(FLOW_DIR) $(STAMP_DIR)/$(FLOW_DIR)

#==============================================================================
# Floorplan and scan targets
#==============================================================================
check_floorplan: $(FLOW_DIR)/1_floorplan.odb $(FLOW_DIR)/3_place.odb
	CHECK_DEF=$(FLOW_DIR)/1_floorplan.def CHECK_STAGE=floorplan $(CHECK_RUN) scripts/check_floorplan.tcl
	CHECK_DEF=$(FLOW_DIR)/3_place.def     CHECK_STAGE=placed    $(CHECK_RUN) scripts/check_floorplan.tcl

# The case has fft_ram1 turned away from its band and afe_clk on the north
# edge. The check must reject it for exactly those faults.
check_floorplan_bad:
	@mkdir -p $(BUILD)
	@CHECK_DEF=tests/cases/bad/floorplan_bad.def CHECK_STAGE=floorplan $(CHECK_RUN) scripts/check_floorplan.tcl \
	  > $(BUILD)/check_floorplan_bad.log 2>&1; status=$$?; \
	  grep -E "^(FAIL|check:)" $(BUILD)/check_floorplan_bad.log; \
	  test $$status -ne 0 \
	  && grep -q "^FAIL orient:fft_ram1" $(BUILD)/check_floorplan_bad.log \
	  && grep -q "^FAIL facing:fft_ram1" $(BUILD)/check_floorplan_bad.log \
	  && grep -q "^FAIL pins:sides .*afe_clk (north)" $(BUILD)/check_floorplan_bad.log \
	  && echo "check_floorplan_bad: the bad floorplan was rejected"

#==============================================================================
# Pictures
#==============================================================================
picture: doc/figures/placed.png

doc/figures/placed.png: $(FLOW_DIR)/3_place.odb scripts/layout_picture.tcl
	@mkdir -p $(dir $@)
	PICTURE_DEF=$(FLOW_DIR)/3_place.def PICTURE_OUT=$@ $(VIEW_RUN) scripts/layout_picture.tcl
