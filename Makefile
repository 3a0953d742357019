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

BASE_RTL  := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC  := constraints/plrx_func.sdc
NETLIST   := $(SYNTH_DIR)/$(TOP)_synth.v
VIEW_DIR  := $(BUILD)/views

.PHONY: all synth floorplan pdn place cts route finish trim eco gds signoff views \
        check_floorplan check_floorplan_bad picture clean_flow FORCE

all: gds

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
# Sources
#==============================================================================
# rtl/, tb/ and tests/ hold the release 1.3 sources as they are. Every change
# since is a patch in eco/, applied in the order below to a copy of rtl/ and
# tb/ under the build folder, from which the block is built and simulated.
SOURCE_DIR     := $(BUILD)/src
SOURCE_PATCHES ?= eco/rtl.patch eco/bench.patch eco/rtl_frame_end.patch eco/rtl_mbist_start.patch \
                  eco/rtl_gain_range.patch eco/rtl_bus_reset.patch eco/bench_receiver.patch eco/bench_units.patch
SOURCE_DESIGN  := $(SOURCE_DIR)/design.json
BENCH_FILES    := $(wildcard tb/*.sv tb/unit/*.sv)
RTL_FILES      := $(addprefix $(SOURCE_DIR)/,$(BASE_RTL))

.PHONY: sources

sources: $(SOURCE_DESIGN)

$(SOURCE_DESIGN): $(call stamps,$(BASE_RTL) $(BENCH_FILES) design.json $(SOURCE_PATCHES) scripts/eco_design.py)
	rm -rf $(SOURCE_DIR)
	@mkdir -p $(SOURCE_DIR)
	cp -r rtl tb $(SOURCE_DIR)/
	for patch in $(SOURCE_PATCHES); do patch -p1 -s -d $(SOURCE_DIR) < $$patch || exit 1; done
	python3 scripts/eco_design.py design.json $(SOURCE_DIR) > $@

$(RTL_FILES): $(SOURCE_DESIGN) ;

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

$(FLOW_DIR)/3_place.odb: $(call stamps,$(FLOW_DIR)/2_pdn.odb $(SETUP) flow/place.tcl flow/scan.tcl flow/spares.tcl $(SDC_FUNC))
	$(call run_stage,place,3_place,$(FLOW_DIR)/2_pdn.odb)
	@cat $(FLOW_DIR)/reports/3_place_summary.txt

# Netlist of the placed database, scan chains and lockup latches included
$(FLOW_DIR)/3_place.v: $(call stamps,$(FLOW_DIR)/3_place.odb $(SETUP) flow/netlist.tcl)
	FLOW_IN=$(FLOW_DIR)/3_place.odb FLOW_OUT=$(FLOW_DIR)/3_place FLOW_VIEWS=$(VIEW_DIR) \
	$(LAYOUT_RUN) flow/netlist.tcl > $(FLOW_DIR)/3_place_netlist.log 2>&1 \
	  || (tail -20 $(FLOW_DIR)/3_place_netlist.log; false)

cts:    $(FLOW_DIR)/4_cts.odb
route:  $(FLOW_DIR)/5_route.odb
finish: $(FLOW_DIR)/6_finish.odb
eco:    $(FLOW_DIR)/final.odb

$(FLOW_DIR)/4_cts.odb: $(call stamps,$(FLOW_DIR)/3_place.odb $(SETUP) flow/clock.tcl flow/clock_trim.tcl $(SDC_FUNC))
	$(call run_stage,clock,4_cts,$(FLOW_DIR)/3_place.odb)
	@cat $(FLOW_DIR)/reports/4_cts_summary.txt

$(FLOW_DIR)/5_route.odb: $(call stamps,$(FLOW_DIR)/4_cts.odb $(SETUP) flow/route.tcl $(SDC_FUNC))
	$(call run_stage,route,5_route,$(FLOW_DIR)/4_cts.odb)
	@cat $(FLOW_DIR)/reports/5_route_summary.txt

$(FLOW_DIR)/6_finish.odb: $(call stamps,$(FLOW_DIR)/5_route.odb $(SETUP) flow/finish.tcl $(SDC_FUNC))
	$(call run_stage,finish,6_finish,$(FLOW_DIR)/5_route.odb)
	@cat $(FLOW_DIR)/reports/6_finish_summary.txt

# Parasitics at both corners, extracted as sign-off extracts them:
# extract_stage NAME, DEF
include tools/extract.mk
define extract_stage
	FLOW_VIEWS=$(VIEW_DIR) FLOW_IN=$(2) FLOW_OUT=$(FLOW_DIR)/$(1) \
	$(FLOW_EXTRACT_RUN) flow/extract.tcl > $(FLOW_DIR)/$(1).log 2>&1 \
	  || (tail -20 $(FLOW_DIR)/$(1).log; false)
endef

EXTRACT_SPEFS := $(FLOW_DIR)/6_extract_slow.spef $(FLOW_DIR)/6_extract_fast.spef
TRIM_SPEFS    := $(FLOW_DIR)/6_trim_extract_slow.spef $(FLOW_DIR)/6_trim_extract_fast.spef

$(EXTRACT_SPEFS) &: $(call stamps,$(FLOW_DIR)/6_finish.odb $(SETUP) flow/extract.tcl)
	$(call extract_stage,6_extract,$(FLOW_DIR)/6_finish.def)

# The trim stage makes the late side of the routed clk_core tree earlier on
# the extracted parasitics, ahead of the ECO stage's hold repair.
trim: $(FLOW_DIR)/6_trim.odb

$(FLOW_DIR)/6_trim.odb: $(call stamps,$(FLOW_DIR)/6_finish.odb $(EXTRACT_SPEFS) $(SETUP) flow/trim.tcl \
                        flow/clock_trim.tcl $(SDC_FUNC) constraints/plrx_shift.sdc)
	$(call run_stage,trim,6_trim,$(FLOW_DIR)/6_finish.odb)
	@cat $(FLOW_DIR)/reports/6_trim_summary.txt

$(FLOW_DIR)/6_trim.odb: export TRIM_SPEF_SLOW = $(FLOW_DIR)/6_extract_slow.spef
$(FLOW_DIR)/6_trim.odb: export TRIM_SPEF_FAST = $(FLOW_DIR)/6_extract_fast.spef

$(TRIM_SPEFS) &: $(call stamps,$(FLOW_DIR)/6_trim.odb $(SETUP) flow/extract.tcl)
	$(call extract_stage,6_trim_extract,$(FLOW_DIR)/6_trim.def)

# The ECO stage repairs on the extracted parasitics of the trimmed layout
# and writes the final database, DEF and netlist, with or without edits.
$(FLOW_DIR)/final.odb: $(call stamps,$(FLOW_DIR)/6_trim.odb $(TRIM_SPEFS) $(SETUP) flow/eco.tcl $(SDC_FUNC) \
                       constraints/plrx_shift.sdc constraints/plrx_capture.sdc)
	$(call run_stage,eco,final,$(FLOW_DIR)/6_trim.odb)
	@cat $(FLOW_DIR)/reports/final_summary.txt

$(FLOW_DIR)/final.odb: export ECO_SPEF_SLOW = $(FLOW_DIR)/6_trim_extract_slow.spef
$(FLOW_DIR)/final.odb: export ECO_SPEF_FAST = $(FLOW_DIR)/6_trim_extract_fast.spef

clean_flow:
	rm -rf $(FLOW_DIR) $(STAMP_DIR)/$(FLOW_DIR)

#==============================================================================
# Floorplan and scan targets
#==============================================================================
check_floorplan: $(FLOW_DIR)/1_floorplan.odb $(FLOW_DIR)/3_place.odb
	CHECK_DEF=$(FLOW_DIR)/1_floorplan.def CHECK_STAGE=floorplan $(CHECK_RUN) scripts/check_floorplan.tcl
	CHECK_DEF=$(FLOW_DIR)/3_place.def     CHECK_STAGE=placed    $(CHECK_RUN) scripts/check_floorplan.tcl

# The case has fft_ram1 turned away from its band, afe_clk on the north edge
# and an outline other than the frozen one. The check must reject it for
# exactly those faults.
check_floorplan_bad:
	@mkdir -p $(BUILD)
	@CHECK_DEF=tests/cases/bad/floorplan_bad.def CHECK_STAGE=floorplan $(CHECK_RUN) scripts/check_floorplan.tcl \
	  > $(BUILD)/check_floorplan_bad.log 2>&1; status=$$?; \
	  grep -E "^(FAIL|check:)" $(BUILD)/check_floorplan_bad.log; \
	  test $$status -ne 0 \
	  && grep -q "^FAIL orient:fft_ram1" $(BUILD)/check_floorplan_bad.log \
	  && grep -q "^FAIL facing:fft_ram1" $(BUILD)/check_floorplan_bad.log \
	  && grep -q "^FAIL pins:sides .*afe_clk (north)" $(BUILD)/check_floorplan_bad.log \
	  && grep -q "^FAIL outline:die" $(BUILD)/check_floorplan_bad.log \
	  && grep -q "^FAIL outline:core" $(BUILD)/check_floorplan_bad.log \
	  && echo "check_floorplan_bad: the bad floorplan was rejected"

# Two copies of the placed layout. In the first, spare_00_flop_0 is put on a
# chain ahead of the dec_valid flop. In the second, the spare buffer
# spare_00_buf_0 takes the chain past the dec_valid flop, which is left off
# every chain. The floorplan check and the chain tracing of scan_shift must
# both reject each copy and name its fault. The chain lengths change too, so
# the balance item may fail beside it.
.PHONY: scan_spare_chained_bad scan_flop_unchained_bad
SCAN_CASE_DIR := $(BUILD)/checks/scan_cases

# scan_case SED, NAME runs both chain checks on a copy of the placed layout
define scan_case
	@mkdir -p $(SCAN_CASE_DIR)/$(2)
	sed -f tests/cases/bad/$(1) $(FLOW_DIR)/3_place.def > $(SCAN_CASE_DIR)/$(2)/layout.def
	@! cmp -s $(FLOW_DIR)/3_place.def $(SCAN_CASE_DIR)/$(2)/layout.def || (echo "$(2): the case changed nothing"; false)
	@CHECK_DEF=$(SCAN_CASE_DIR)/$(2)/layout.def CHECK_STAGE=placed $(CHECK_RUN) scripts/check_floorplan.tcl \
	  > $(SCAN_CASE_DIR)/$(2)/floorplan.log 2>&1; echo $$? > $(SCAN_CASE_DIR)/$(2)/floorplan.status
	@SCAN_LAYOUT=$(SCAN_CASE_DIR)/$(2)/layout.def SCAN_DIR=$(SCAN_CASE_DIR)/$(2) \
	  $(LAYOUT_RUN) scripts/scan_chains.tcl > $(SCAN_CASE_DIR)/$(2)/chains.log 2>&1; echo $$? > $(SCAN_CASE_DIR)/$(2)/chains.status
	@grep -hE "^(FAIL|check:)|^Error" $(SCAN_CASE_DIR)/$(2)/floorplan.log $(SCAN_CASE_DIR)/$(2)/chains.log
endef

scan_spare_chained_bad: $(FLOW_DIR)/3_place.odb
	$(call scan_case,scan_spare_chained.sed,spare_chained)
	@test $$(cat $(SCAN_CASE_DIR)/spare_chained/floorplan.status) -ne 0 \
	  && test $$(cat $(SCAN_CASE_DIR)/spare_chained/chains.status) -ne 0 \
	  && grep -q "^FAIL scan:spares .* spare_00_flop_0 (chain [0-7])" $(SCAN_CASE_DIR)/spare_chained/floorplan.log \
	  && grep -q "^PASS scan:coverage" $(SCAN_CASE_DIR)/spare_chained/floorplan.log \
	  && grep -q "passes the spare flop spare_00_flop_0" $(SCAN_CASE_DIR)/spare_chained/chains.log \
	  && echo "scan_spare_chained_bad: the spare flop on a chain was rejected"

scan_flop_unchained_bad: $(FLOW_DIR)/3_place.odb
	$(call scan_case,scan_flop_unchained.sed,flop_unchained)
	@test $$(cat $(SCAN_CASE_DIR)/flop_unchained/floorplan.status) -ne 0 \
	  && test $$(cat $(SCAN_CASE_DIR)/flop_unchained/chains.status) -ne 0 \
	  && grep -q "^FAIL scan:coverage .* 1 off every chain u_stream_out\.dec_valid" $(SCAN_CASE_DIR)/flop_unchained/floorplan.log \
	  && grep -q "^PASS scan:spares" $(SCAN_CASE_DIR)/flop_unchained/floorplan.log \
	  && grep -q "are on none: u_stream_out\.dec_valid" $(SCAN_CASE_DIR)/flop_unchained/chains.log \
	  && echo "scan_flop_unchained_bad: the functional flop off the chains was rejected"

#==============================================================================
# Pictures
#==============================================================================
picture: doc/figures/placed.png

doc/figures/placed.png: $(FLOW_DIR)/3_place.odb scripts/layout_picture.tcl
	@mkdir -p $(dir $@)
	PICTURE_DEF=$(FLOW_DIR)/3_place.def PICTURE_OUT=$@ $(VIEW_RUN) scripts/layout_picture.tcl

#==============================================================================
# Stream-out
#==============================================================================
gds: $(FLOW_DIR)/final.gds

$(FLOW_DIR)/final.gds: $(call stamps,$(FLOW_DIR)/final.odb scripts/gds_merge.py)
	$(STREAM_RUN) scripts/gds_merge.py --def $(FLOW_DIR)/final.def --out $@ \
	  > $(FLOW_DIR)/final_gds.log 2>&1 || (tail -20 $(FLOW_DIR)/final_gds.log; false)
	@tail -3 $(FLOW_DIR)/final_gds.log

layout_picture: doc/figures/layout.png

# Drawn at full size, then cut down to a small palette for the documents.
# The viewer draws a marker on each spare cluster.
PICTURE_LAYOUT ?= $(FLOW_DIR)

doc/figures/layout.png: $(PICTURE_LAYOUT)/final.odb scripts/layout_picture.tcl
	@mkdir -p $(dir $@)
	PICTURE_DEF=$(PICTURE_LAYOUT)/final.def PICTURE_OUT=$(PICTURE_LAYOUT)/layout_full.png $(VIEW_RUN) scripts/layout_picture.tcl
	convert $(PICTURE_LAYOUT)/layout_full.png -resize 640x -colors 48 $@

#==============================================================================
# Hand-off views
#==============================================================================
# One extraction for every corner, one session a mode for the constraints,
# and one a corner and mode for the timing views. HANDOFF_RUN names the run
# whose layout the views come from, and each committed view carries it in
# its first line.
HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES   := func shift capture
HANDOFF_RUN     ?= release1.5
VIEWS_LAYOUT    ?= $(FLOW_DIR)
HANDOFF_LIBS    := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(TOP)_$(corner)_$(mode).lib))
HANDOFF_SDCS    := $(foreach mode,$(HANDOFF_MODES),$(TOP)_$(mode).sdc)
HANDOFF_TEXT    := $(TOP).lef $(HANDOFF_LIBS) $(HANDOFF_SDCS)
HANDOFF_BUILT   := $(TOP).gds $(TOP).v $(foreach corner,$(HANDOFF_CORNERS),$(TOP)_$(corner).spef) $(HANDOFF_TEXT)
VIEWS_THREADS   ?= 2

include tools/views.mk

.PHONY: handoff handoff_lanes sdc_check sdc_check_bad view_check view_check_bad

views: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_BUILT))

# views_session SCRIPT, LOG, VARIABLES
define views_session
	@mkdir -p $(HANDOFF_DIR)
	FLOW_IN=$(VIEWS_LAYOUT)/final.odb FLOW_VIEWS=$(VIEW_DIR) HANDOFF_DIR=$(HANDOFF_DIR) $(3) \
	HANDOFF_STAMP="Generated by make views (flow/$(1).tcl) from the layout of run $(HANDOFF_RUN)" \
	$(VIEWS_RUN) flow/$(1).tcl > $(HANDOFF_DIR)/$(2).log 2>&1 || (tail -20 $(HANDOFF_DIR)/$(2).log; false)
endef

VIEWS_INPUTS := $(call stamps,$(VIEWS_LAYOUT)/final.odb flow/views_setup.tcl tools/views.mk) $(MEMORY_VIEWS)

# A mode's constraints that no layout stage reads are reached only through
# the pattern rule below, so their stamps are kept, to avoid a rebuild of
# its views at every run
.SECONDARY: $(call stamps,$(foreach mode,$(HANDOFF_MODES),constraints/$(TOP)_$(mode).sdc))

# The ECO stage writes the DEF beside the final database
$(FLOW_DIR)/final.def: $(FLOW_DIR)/final.odb ;

# One extraction serves every corner, as each scales only the capacitance
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef) &: \
    $(VIEWS_INPUTS) $(call stamps,$(VIEWS_LAYOUT)/final.def flow/views_parasitics.tcl)
	@mkdir -p $(HANDOFF_DIR)
	FLOW_DEF=$(VIEWS_LAYOUT)/final.def FLOW_VIEWS=$(VIEW_DIR) HANDOFF_DIR=$(HANDOFF_DIR) \
	$(EXTRACT_RUN) flow/views_parasitics.tcl > $(HANDOFF_DIR)/parasitics.log 2>&1 \
	  || (tail -20 $(HANDOFF_DIR)/parasitics.log; false)

$(HANDOFF_DIR)/$(TOP)_%.sdc: $(VIEWS_INPUTS) $(call stamps,flow/views_constraints.tcl constraints/$(TOP)_%.sdc) \
                             $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef)
	$(call views_session,views_constraints,constraints_$*,HANDOFF_MODE=$*)

$(HANDOFF_DIR)/$(TOP)_%_func.lib: $(VIEWS_INPUTS) $(call stamps,flow/views_timing.tcl) \
                                  $(HANDOFF_DIR)/$(TOP)_%.spef $(HANDOFF_DIR)/$(TOP)_func.sdc
	$(call views_session,views_timing,timing_$*_func,HANDOFF_CORNER=$* HANDOFF_MODE=func)

$(HANDOFF_DIR)/$(TOP)_%_shift.lib: $(VIEWS_INPUTS) $(call stamps,flow/views_timing.tcl) \
                                   $(HANDOFF_DIR)/$(TOP)_%.spef $(HANDOFF_DIR)/$(TOP)_shift.sdc
	$(call views_session,views_timing,timing_$*_shift,HANDOFF_CORNER=$* HANDOFF_MODE=shift)

$(HANDOFF_DIR)/$(TOP)_%_capture.lib: $(VIEWS_INPUTS) $(call stamps,flow/views_timing.tcl) \
                                     $(HANDOFF_DIR)/$(TOP)_%.spef $(HANDOFF_DIR)/$(TOP)_capture.sdc
	$(call views_session,views_timing,timing_$*_capture,HANDOFF_CORNER=$* HANDOFF_MODE=capture)

$(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v &: $(VIEWS_INPUTS) $(call stamps,flow/views_abstract.tcl)
	$(call views_session,views_abstract,abstract,)

$(HANDOFF_DIR)/$(TOP).gds: $(VIEWS_LAYOUT)/final.gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# The views that the chip reads as text are committed in handoff/. Those of
# the release 1.3 layout stay in handoff/release1.3/.
handoff: views
	@mkdir -p handoff
	cp $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_TEXT)) handoff/

#==============================================================================
# Sign-off
#==============================================================================
SIGNOFF_OUT  ?= $(BUILD)/signoff/$(TOP)
SIGNOFF_ARGS ?=

# The project's own checks follow on sign-off's export and extraction, and
# run even when sign-off fails. The views are built first, since sign-off
# holds the committed ones to them.
signoff: gds views
	@status=0; \
	$(SIGNOFF_RUN) signoff/$(TOP).toml --out $(SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) checks LAYOUT_DEF=$(SIGNOFF_OUT)/layout/final.def SPEF_DIR=$(SIGNOFF_OUT)/parasitics || status=1; \
	exit $$status

#==============================================================================
# Project checks
#==============================================================================
# The checks that sign-off does not make. They judge the layout as it stands
# and never rebuild it. LAYOUT_DB names the database, with its DEF beside it,
# and SPEF_DIR the extracted parasitics (CORNER.spef), without which they are
# estimated from placement. A SPEF must come with the DEF that it was
# extracted from, such as sign-off's own export:
#   make lane_report clock_report LAYOUT_DEF=$(SIGNOFF_OUT)/layout/final.def SPEF_DIR=$(SIGNOFF_OUT)/parasitics
#   make checks LAYOUT_DB=build/flow/3_place.odb
include tools/simulation.mk

CHECK_DIR      := $(BUILD)/checks
REPORT_DIR     := $(BUILD)/reports
REPORT_CORNERS := slow_1p08V_125C fast_1p32V_m40C
CHECK_THREADS  := 4
LAYOUT_DB      ?= $(FLOW_DIR)/final.odb
LAYOUT_DEF     ?= $(LAYOUT_DB:.odb=.def)
START_DEF      ?= $(FLOW_DIR)/1_floorplan.def
SPEF_DIR       ?=
LAYOUT_ENV      = REPORT_LAYOUT=$(LAYOUT_DEF) REPORT_SPEF_DIR=$(SPEF_DIR)
SKEWED_ENV     := REPORT_LAYOUT=tests/cases/bad/reports_skewed.def REPORT_SDC=tests/cases/bad/reports_skewed.sdc

.PHONY: checks lane_report clock_report capture_report utilization xcheck scan_shift \
        checks_bad lane_report_bad clock_report_bad capture_report_bad utilization_bad xcheck_bad scan_shift_bad

checks:     lane_report clock_report capture_report utilization xcheck scan_shift
checks_bad: lane_report_bad clock_report_bad capture_report_bad utilization_bad xcheck_bad scan_shift_bad

# corner_checks SCRIPT, FOLDER, ENVIRONMENT runs one session a corner and
# every corner, and fails if any did
define corner_checks
	@mkdir -p $(2)
	@status=0; for corner in $(REPORT_CORNERS); do \
	  REPORT_CORNER=$$corner REPORT_DIR=$(2) FLOW_VIEWS=$(VIEW_DIR) $(3) \
	    $(CHECK_RUN) scripts/$(1).tcl > $(2)/$(1)_$$corner.log 2>&1 || status=1; \
	  grep -hE "^(FAIL|Error)|failures at" $(2)/$(1)_$$corner.log; \
	done; test $$status -eq 0
endef

#==============================================================================
# Lane report, clock insertion and skew, utilization
#==============================================================================
lane_report: $(MEMORY_VIEWS)
	$(call corner_checks,lane_report,$(REPORT_DIR),$(LAYOUT_ENV))

clock_report: $(MEMORY_VIEWS)
	$(call corner_checks,clock_report,$(REPORT_DIR),$(LAYOUT_ENV))

# Test-mode arrivals judged and capture slack by class, then the trees'
# functional arrivals beside them
CAPTURE_ENV = REPORT_SDC=constraints/plrx_capture.sdc REPORT_THREADS=$(CHECK_THREADS)

capture_report: $(MEMORY_VIEWS)
	$(call corner_checks,capture_report,$(REPORT_DIR),$(LAYOUT_ENV) $(CAPTURE_ENV))
	$(call corner_checks,capture_report,$(REPORT_DIR)/func,$(LAYOUT_ENV) REPORT_THREADS=$(CHECK_THREADS))

utilization: $(MEMORY_VIEWS)
	@mkdir -p $(REPORT_DIR)
	@status=0; for stage in start final; do \
	  layout=$$( [ $$stage = start ] && echo $(START_DEF) || echo $(LAYOUT_DEF) ); \
	  REPORT_STAGE=$$stage REPORT_LAYOUT=$$layout FLOW_VIEWS=$(VIEW_DIR) \
	    $(CHECK_RUN) scripts/utilization.tcl > $(REPORT_DIR)/utilization_$$stage.log 2>&1 || status=1; \
	  grep -hE "^(utilization|PASS|FAIL|Error)" $(REPORT_DIR)/utilization_$$stage.log; \
	done; test $$status -eq 0

# The small layout of the case puts three delay cells in afe_data[1] and six
# in the clk_core path to one flop, and fills 0.03% of its core. Each check
# must reject it for exactly those faults.
CASE_DIR := $(CHECK_DIR)/cases

lane_report_bad: $(MEMORY_VIEWS)
	@mkdir -p $(CASE_DIR)
	@REPORT_CORNER=slow_1p08V_125C REPORT_DIR=$(CASE_DIR) FLOW_VIEWS=$(VIEW_DIR) $(SKEWED_ENV) \
	  $(CHECK_RUN) scripts/lane_report.tcl > $(CASE_DIR)/lane_report.log 2>&1; status=$$?; \
	  grep -E "^(FAIL|Error)" $(CASE_DIR)/lane_report.log; \
	  test $$status -ne 0 \
	  && grep -q "^FAIL offset:afe_data\[1\]:rise" $(CASE_DIR)/lane_report.log \
	  && grep -q "^FAIL spread:rise:late .* to afe_data\[1\]" $(CASE_DIR)/lane_report.log \
	  && ! grep -qE "^FAIL [a-z]+:afe_(data\[[02]\]|frame)" $(CASE_DIR)/lane_report.log \
	  && echo "lane_report_bad: the slow lane was rejected"

# The capture constraints with the scan clock feed to the afe_clk
# multiplexer slowed threefold, on the layout under test at the slow corner
capture_report_bad: $(MEMORY_VIEWS)
	@mkdir -p $(CHECK_DIR)/capture_bad
	sed -f tests/cases/bad/capture_afe_late.sed constraints/plrx_capture.sdc > $(CHECK_DIR)/capture_bad/capture_late.sdc
	@REPORT_CORNER=slow_1p08V_125C REPORT_DIR=$(CHECK_DIR)/capture_bad FLOW_VIEWS=$(VIEW_DIR) $(LAYOUT_ENV) \
	  REPORT_SDC=$(CHECK_DIR)/capture_bad/capture_late.sdc REPORT_THREADS=$(CHECK_THREADS) \
	  $(CHECK_RUN) scripts/capture_report.tcl > $(CHECK_DIR)/capture_bad/capture_report.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|Error)" $(CHECK_DIR)/capture_bad/capture_report.log; \
	  test $$status -ne 0 && grep -q "^FAIL arrival:afe_clk" $(CHECK_DIR)/capture_bad/capture_report.log \
	  && grep -q "^PASS arrival:hclk" $(CHECK_DIR)/capture_bad/capture_report.log \
	  && echo "capture_report_bad: the late afe_clk tree was rejected"

clock_report_bad: $(MEMORY_VIEWS)
	@mkdir -p $(CASE_DIR)
	@REPORT_CORNER=slow_1p08V_125C REPORT_DIR=$(CASE_DIR) FLOW_VIEWS=$(VIEW_DIR) $(SKEWED_ENV) \
	  $(CHECK_RUN) scripts/clock_report.tcl > $(CASE_DIR)/clock_report.log 2>&1; status=$$?; \
	  grep -E "^(FAIL|Error)" $(CASE_DIR)/clock_report.log; \
	  test $$status -ne 0 \
	  && grep -q "^FAIL insertion:clk_core" $(CASE_DIR)/clock_report.log \
	  && grep -q "^FAIL skew:clk_core" $(CASE_DIR)/clock_report.log \
	  && ! grep -qE "^FAIL [a-z]+:(afe_clk|hclk)" $(CASE_DIR)/clock_report.log \
	  && echo "clock_report_bad: the late clk_core branch was rejected"

utilization_bad: $(MEMORY_VIEWS)
	@mkdir -p $(CASE_DIR)
	@REPORT_STAGE=start REPORT_LAYOUT=tests/cases/bad/reports_skewed.def FLOW_VIEWS=$(VIEW_DIR) \
	  $(CHECK_RUN) scripts/utilization.tcl > $(CASE_DIR)/utilization.log 2>&1; status=$$?; \
	  grep -hE "^(utilization|PASS|FAIL|Error)" $(CASE_DIR)/utilization.log; \
	  test $$status -ne 0 && grep -q "^FAIL utilization:start" $(CASE_DIR)/utilization.log \
	  && echo "utilization_bad: the sparse layout was rejected"

#==============================================================================
# Hand-off checks and lane report
#==============================================================================
# The lane report of a sign-off export and its extraction, as the chip's
# owner reads it:
#   make handoff_lanes LAYOUT_DEF=SIGNOFF/layout/final.def SPEF_DIR=SIGNOFF/parasitics
LANES_DIR      := $(HANDOFF_DIR)/lanes

handoff_lanes: $(MEMORY_VIEWS)
	@test -n "$(SPEF_DIR)" || (echo "handoff_lanes: SPEF_DIR must name the extraction of LAYOUT_DEF"; false)
	@rm -rf $(LANES_DIR)
	$(call corner_checks,lane_report,$(LANES_DIR),$(LAYOUT_ENV))
	@mkdir -p handoff
	@(echo ".. Generated by make handoff_lanes (scripts/lane_report.tcl) from run $(HANDOFF_RUN)"; echo; \
	  cat $(LANES_DIR)/lane_report.rst) > handoff/lane_report.rst
	@echo "handoff_lanes: handoff/lane_report.rst written from $(LAYOUT_DEF)"

# Spare cells of the final layout, for a later metal-only change. The target
# fails, and writes no list, when a cluster has lost or changed a cell.
SPARE_LIST := handoff/spare_cells.csv

.PHONY: spare_list

# SPARE_USED names the list of spares that a metal-only change used, which
# are marked as used: make spare_list LAYOUT_DEF=... SPARE_USED=build/eco/layout/used_spares.txt
SPARE_USED ?=

spare_list:
	@mkdir -p $(CHECK_DIR)
	SPARE_LAYOUT=$(LAYOUT_DEF) SPARE_LIST=$(SPARE_LIST) SPARE_USED=$(SPARE_USED) \
	SPARE_STAMP="Generated by make spare_list (scripts/spare_cells.tcl) from the layout of run $(HANDOFF_RUN)" \
	$(CHECK_RUN) scripts/spare_cells.tcl > $(CHECK_DIR)/spare_list.log 2>&1 \
	  || (grep -hE "^(FAIL|spares:)|^Error" $(CHECK_DIR)/spare_list.log; false)
	@grep -h "^spares:" $(CHECK_DIR)/spare_list.log

# A copy of the final layout in which one spare NAND has been resized. The
# target must reject it for that cell and write no list.
.PHONY: spare_list_bad

spare_list_bad:
	@mkdir -p $(CHECK_DIR)/spares
	sed -f tests/cases/bad/spare_cell_resized.sed $(LAYOUT_DEF) > $(CHECK_DIR)/spares/resized.def
	@! cmp -s $(LAYOUT_DEF) $(CHECK_DIR)/spares/resized.def || (echo "spare_list_bad: the case changed nothing"; false)
	@rm -f $(CHECK_DIR)/spares/spare_cells.csv
	@SPARE_LAYOUT=$(CHECK_DIR)/spares/resized.def SPARE_LIST=$(CHECK_DIR)/spares/spare_cells.csv SPARE_STAMP=case \
	  $(CHECK_RUN) scripts/spare_cells.tcl > $(CHECK_DIR)/spares/resized.log 2>&1; status=$$?; \
	  grep -hE "^(FAIL|spares:)" $(CHECK_DIR)/spares/resized.log; \
	  test $$status -ne 0 && test ! -f $(CHECK_DIR)/spares/spare_cells.csv \
	  && grep -q "^FAIL spares: spare_00_nand2_0 is a sg13g2_nand2_2, not a sg13g2_nand2_1" $(CHECK_DIR)/spares/resized.log \
	  && echo "spare_list_bad: the resized spare was rejected"

# Each hand-off SDC is read alone, in a session of its own, on the hand-off
# netlist with no sign-off installation behind it
SDC_CHECK_DIR  := $(CHECK_DIR)/sdc

sdc_check: $(addprefix $(HANDOFF_DIR)/,$(TOP).v $(HANDOFF_SDCS)) $(MEMORY_VIEWS)
	@mkdir -p $(SDC_CHECK_DIR)
	@status=0; for sdc in $(HANDOFF_SDCS); do \
	  CHECK_NETLIST=$(HANDOFF_DIR)/$(TOP).v CHECK_SDC=$(HANDOFF_DIR)/$$sdc FLOW_VIEWS=$(VIEW_DIR) \
	    $(CHECK_RUN) scripts/sdc_check.tcl > $(SDC_CHECK_DIR)/$$sdc.log 2>&1 || status=1; \
	  grep -hE "^(PASS|FAIL|  )|^sdc_check:|^Error" $(SDC_CHECK_DIR)/$$sdc.log; \
	done; test $$status -eq 0

# Two damaged copies. The func copy loses one reference pin and sources the
# SDC procedures of the sign-off installation, and the capture copy holds
# scan_en. The check must reject the first for both and the second for the
# held port alone.
SDC_BAD_DIR := $(SDC_CHECK_DIR)/bad

sdc_check_bad: $(addprefix $(HANDOFF_DIR)/,$(TOP).v $(TOP)_func.sdc $(TOP)_capture.sdc) $(MEMORY_VIEWS)
	@mkdir -p $(SDC_BAD_DIR)
	sed -f tests/cases/bad/sdc_standalone.sed $(HANDOFF_DIR)/$(TOP)_func.sdc > $(SDC_BAD_DIR)/$(TOP)_func.sdc
	sed -f tests/cases/bad/sdc_scan_en_held.sed $(HANDOFF_DIR)/$(TOP)_capture.sdc > $(SDC_BAD_DIR)/$(TOP)_capture.sdc
	@for mode in func capture; do \
	  ! cmp -s $(HANDOFF_DIR)/$(TOP)_$$mode.sdc $(SDC_BAD_DIR)/$(TOP)_$$mode.sdc \
	    || { echo "sdc_check_bad: the $$mode case changed nothing"; exit 1; }; \
	done
	@rejected=0; for mode in func capture; do \
	  CHECK_NETLIST=$(HANDOFF_DIR)/$(TOP).v CHECK_SDC=$(SDC_BAD_DIR)/$(TOP)_$$mode.sdc FLOW_VIEWS=$(VIEW_DIR) \
	    $(CHECK_RUN) scripts/sdc_check.tcl > $(SDC_BAD_DIR)/$$mode.log 2>&1 && continue; \
	  rejected=$$((rejected + 1)); \
	  grep -hE "^(PASS|FAIL|  )|^sdc_check:|^Error" $(SDC_BAD_DIR)/$$mode.log; \
	done; \
	test $$rejected -eq 2 \
	  && grep -q "^FAIL standalone:.*source /opt/signoff" $(SDC_BAD_DIR)/func.log \
	  && grep -q "_gone.*not found" $(SDC_BAD_DIR)/func.log \
	  && grep -q "^FAIL held:$(TOP)_capture.sdc .*scan_en=0" $(SDC_BAD_DIR)/capture.log \
	  && grep -q "^sdc_check: 1 failures" $(SDC_BAD_DIR)/capture.log \
	  && echo "sdc_check_bad: the copy that reaches outside and the copy that holds scan_en were rejected"

# Arcs of the timing views against flat timing of a layout, at each corner
# of the lane report and in each mode, from sign-off's export and extraction:
#   make view_check LAYOUT_DEF=SIGNOFF/layout/final.def SPEF_DIR=SIGNOFF/parasitics
VIEW_CHECK_DIR := $(CHECK_DIR)/views
VIEW_FIGURES   := $(foreach corner,$(REPORT_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(VIEW_CHECK_DIR)/$(corner)_$(mode).figures))
view_mode       = $(lastword $(subst _, ,$(1)))
view_corner     = $(patsubst %_$(call view_mode,$(1)),%,$(1))

$(VIEW_CHECK_DIR)/%.figures: $(HANDOFF_DIR)/$(TOP)_%.lib $(MEMORY_VIEWS) FORCE
	@test -n "$(SPEF_DIR)" || (echo "view_check: SPEF_DIR must name the extraction of LAYOUT_DEF"; false)
	@mkdir -p $(VIEW_CHECK_DIR)
	@REPORT_CORNER=$(call view_corner,$*) REPORT_MODE=$(call view_mode,$*) REPORT_FIGURES=$@ \
	  REPORT_SDC=$(HANDOFF_DIR)/$(TOP)_$*_views.sdc FLOW_VIEWS=$(VIEW_DIR) $(LAYOUT_ENV) \
	  $(CHECK_RUN) scripts/view_check.tcl > $(VIEW_CHECK_DIR)/$*.log 2>&1 \
	  || (grep -hE "^(FAIL|Error)" $(VIEW_CHECK_DIR)/$*.log; rm -f $@; false)
	@grep -h "^view_check:" $(VIEW_CHECK_DIR)/$*.log

view_check: $(VIEW_FIGURES)
	python3 scripts/view_check.py --views $(HANDOFF_DIR) --table $(VIEW_CHECK_DIR)/view_check.rst $^

# Two damaged views, checked against the figures of the last view_check.
# The slow func view has the setup arc of dec_ready renamed and a line cut
# short, and the slow capture view has scan_en and test_mode swapped. The
# check must reject the func view for both faults, and the capture view for
# a missing scan_en arc and an arc on the held test_mode.
VIEW_BAD_DIR := $(VIEW_CHECK_DIR)/bad

view_check_bad:
	@for view in slow_1p08V_125C_func slow_1p08V_125C_capture; do \
	  test -f $(VIEW_CHECK_DIR)/$$view.figures || { echo "view_check_bad: run make view_check first"; exit 1; }; \
	done
	@mkdir -p $(VIEW_BAD_DIR)
	sed -f tests/cases/bad/view_arc_dropped.sed $(HANDOFF_DIR)/$(TOP)_slow_1p08V_125C_func.lib \
	  > $(VIEW_BAD_DIR)/$(TOP)_slow_1p08V_125C_func.lib
	sed -f tests/cases/bad/view_pins_swapped.sed $(HANDOFF_DIR)/$(TOP)_slow_1p08V_125C_capture.lib \
	  > $(VIEW_BAD_DIR)/$(TOP)_slow_1p08V_125C_capture.lib
	@python3 scripts/view_check.py --views $(VIEW_BAD_DIR) --table $(VIEW_BAD_DIR)/view_check.rst \
	  $(VIEW_CHECK_DIR)/slow_1p08V_125C_func.figures $(VIEW_CHECK_DIR)/slow_1p08V_125C_capture.figures \
	  > $(VIEW_BAD_DIR)/check.log 2>&1; status=$$?; \
	  grep -hE "^(FAIL|view_check:)" $(VIEW_BAD_DIR)/check.log; \
	  test $$status -ne 0 && grep -q "^FAIL .*unparsed line: direction : output$$" $(VIEW_BAD_DIR)/check.log \
	  && grep -q "^FAIL .*_func.lib: arc missing: dec_ready setup_rising" $(VIEW_BAD_DIR)/check.log \
	  && grep -q "^FAIL .*_capture.lib: arc missing: scan_en hold_rising" $(VIEW_BAD_DIR)/check.log \
	  && grep -q "^FAIL .*_capture.lib: arc on held port: test_mode .*held at 1$$" $(VIEW_BAD_DIR)/check.log \
	  && echo "view_check_bad: the damaged views were rejected"

#==============================================================================
# Four-state check of the RTL
#==============================================================================
XCHECK_DIR    := $(CHECK_DIR)/xcheck
KIT_VERILOG   := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MEMORY_MODELS := RM_IHPSG13_2P_512x32_c2_bm_bist $(MEMORY_MACROS) \
                 RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal
XCHECK_MODELS := $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(foreach model,$(MEMORY_MODELS),$(KIT_VERILOG)/sg13g2_sram/verilog/$(model).v)

XCHECK_RTL ?= $(RTL_FILES)

xcheck: $(SOURCE_DESIGN)
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(XCHECK_RTL) $(XCHECK_MODELS) tb/plrx_xcheck_tb.sv > $(XCHECK_DIR)/files.f
	$(call sim_run,$(XCHECK_DIR)/files.f,plrx_xcheck_tb) > $(XCHECK_DIR)/sim.log 2>&1 \
	  || (tail -8 $(XCHECK_DIR)/sim.log; false)
	@grep "^xcheck:" $(XCHECK_DIR)/sim.log

# A copy of the stream output without the reset of dec_valid, made here and
# never kept as RTL
XCHECK_BAD := $(XCHECK_DIR)/reset_removed

xcheck_bad: $(SOURCE_DESIGN)
	@mkdir -p $(XCHECK_BAD)
	sed -f tests/cases/bad/xcheck_reset_removed.sed $(SOURCE_DIR)/rtl/plrx_stream_out.sv > $(XCHECK_BAD)/plrx_stream_out.sv
	@! cmp -s $(SOURCE_DIR)/rtl/plrx_stream_out.sv $(XCHECK_BAD)/plrx_stream_out.sv || (echo "xcheck_bad: the case changed nothing"; false)
	@printf '%s\n' $(patsubst $(SOURCE_DIR)/rtl/plrx_stream_out.sv,$(XCHECK_BAD)/plrx_stream_out.sv,$(RTL_FILES)) \
	  $(XCHECK_MODELS) tb/plrx_xcheck_tb.sv > $(XCHECK_BAD)/files.f
	@$(call sim_run,$(XCHECK_BAD)/files.f,plrx_xcheck_tb) > $(XCHECK_BAD)/sim.log 2>&1; status=$$?; \
	  grep "xcheck:" $(XCHECK_BAD)/sim.log; \
	  test $$status -ne 0 && grep -q "dec_valid x" $(XCHECK_BAD)/sim.log \
	  && echo "xcheck_bad: the copy without the dec_valid reset was rejected"

#==============================================================================
# Unit bench of the memory test
#==============================================================================
# One run of the sequencer and six collars through every planted-fault case.
# It fails when the summary line is missing or when the failing cases are
# not exactly the listed misses, of which there are none.
MBIST_DIR    := $(CHECK_DIR)/mbist_unit
MBIST_FILES  := $(addprefix $(SOURCE_DIR)/,rtl/plrx_pkg.sv rtl/plrx_mbist.sv rtl/plrx_mbist_collar.sv \
                tb/unit/plrx_mbist_memory.sv tb/unit/plrx_mbist_tb.sv)
MBIST_MISSES :=

.PHONY: mbist_unit mbist_unit_bad

mbist_unit: $(SOURCE_DESIGN)
	@mkdir -p $(MBIST_DIR)
	@printf '%s\n' $(MBIST_FILES) > $(MBIST_DIR)/files.f
	@$(call sim_run,$(MBIST_DIR)/files.f,plrx_mbist_tb) > $(MBIST_DIR)/sim.log 2>&1; status=$$?; \
	  grep -E "^MBIST (CASE|FAIL|ERROR)" $(MBIST_DIR)/sim.log; \
	  grep "^mbist_unit:" $(MBIST_DIR)/sim.log || tail -8 $(MBIST_DIR)/sim.log; \
	  failed=$$(sed -n 's/^MBIST FAIL \([a-z0-9_]*\) .*/\1/p' $(MBIST_DIR)/sim.log | sort | tr '\n' ' '); \
	  listed=$$(printf '%s\n' $(MBIST_MISSES) | grep . | sort | tr '\n' ' '); \
	  grep -q "^mbist_unit: [0-9]* passed, $(words $(MBIST_MISSES)) failed$$" $(MBIST_DIR)/sim.log \
	  && test "$$failed" = "$$listed" \
	  && echo "mbist_unit: the failing cases are the listed misses: $${listed:-none}"

# The bench is told of a stuck cell that the model does not plant, then of
# no fault while the model plants one. Each run must fail for that reason.
mbist_unit_bad: $(SOURCE_DESIGN)
	@mkdir -p $(MBIST_DIR)/bad
	@printf '%s\n' $(MBIST_FILES) > $(MBIST_DIR)/bad/files.f
	@status=0; \
	$(call sim_run,$(MBIST_DIR)/bad/files.f,plrx_mbist_tb) +case=stuck_at_1 +plant=clean \
	  > $(MBIST_DIR)/bad/told_not_planted.log 2>&1 && status=1; \
	grep -h "^MBIST ERROR" $(MBIST_DIR)/bad/told_not_planted.log; \
	grep -q "^MBIST ERROR case stuck_at_1.*fault not detected" $(MBIST_DIR)/bad/told_not_planted.log || status=1; \
	$(call sim_run,$(MBIST_DIR)/bad/files.f,plrx_mbist_tb) +case=clean +plant=stuck_at_1 \
	  > $(MBIST_DIR)/bad/planted_not_told.log 2>&1 && status=1; \
	grep -h "^MBIST ERROR" $(MBIST_DIR)/bad/planted_not_told.log; \
	grep -q "^MBIST ERROR case clean.*clean case failed" $(MBIST_DIR)/bad/planted_not_told.log || status=1; \
	test $$status -eq 0 && echo "mbist_unit_bad: both runs with a wrong fault were rejected"

#==============================================================================
# Unit bench of the AHB slave and bridge
#==============================================================================
# hresetn falls at an edge of a launch, and the flops that the launch loads
# are forced to split between the values that they take with hresetn high
# and with it low, at four phases of clk_core and two reset lengths. The
# core side's register requests are checked, and so are transfers in the
# first hclk cycle after hresetn rises. The target fails when the summary
# line is missing or when the failing cases are not exactly the listed
# misses, of which there are none.
AHB_DIR    := $(CHECK_DIR)/ahb_unit
AHB_FILES  := $(addprefix $(SOURCE_DIR)/,rtl/plrx_sync.sv rtl/plrx_reset_sync.sv rtl/plrx_ahb_slave.sv \
              rtl/plrx_ahb_bridge.sv tb/unit/plrx_ahb_tb.sv)
AHB_MISSES :=

.PHONY: ahb_unit ahb_unit_bad

ahb_unit: $(SOURCE_DESIGN)
	@mkdir -p $(AHB_DIR)
	@printf '%s\n' $(AHB_FILES) > $(AHB_DIR)/files.f
	@$(call sim_run,$(AHB_DIR)/files.f,plrx_ahb_tb) > $(AHB_DIR)/sim.log 2>&1; status=$$?; \
	  grep -E "^AHB (FAIL|ERROR)" $(AHB_DIR)/sim.log; \
	  grep "^ahb_unit:" $(AHB_DIR)/sim.log || tail -8 $(AHB_DIR)/sim.log; \
	  failed=$$(sed -n 's/^AHB FAIL \([a-z0-9_]*\) .*/\1/p' $(AHB_DIR)/sim.log | sort | tr '\n' ' '); \
	  listed=$$(printf '%s\n' $(AHB_MISSES) | grep . | sort | tr '\n' ' '); \
	  grep -q "^ahb_unit: [0-9]* passed, $(words $(AHB_MISSES)) failed$$" $(AHB_DIR)/sim.log \
	  && test "$$failed" = "$$listed" \
	  && { test -n "$$listed" || test $$status -eq 0; } \
	  && echo "ahb_unit: the failing cases are the listed misses: $${listed:-none}"

# The release 1.3 slave and bridge, on which the bench must fail in exactly
# the splits where request_level takes the launch at the edge that ends its
# cycle
AHB_RELEASE_MISSES := $(foreach split,edge0_level edge0_level_low_half edge0_level_after_read,\
                        $(foreach phase,0 1 2 3,$(foreach low,40 100,$(split)_phase$(phase)_low$(low))))

ahb_unit_bad: $(SOURCE_DESIGN)
	$(MAKE) ahb_unit AHB_DIR=$(CHECK_DIR)/ahb_unit_bad AHB_MISSES="$(AHB_RELEASE_MISSES)" \
	  AHB_FILES="rtl/plrx_sync.sv rtl/plrx_reset_sync.sv rtl/plrx_ahb_slave.sv rtl/plrx_ahb_bridge.sv $(SOURCE_DIR)/tb/unit/plrx_ahb_tb.sv"

#==============================================================================
# Scan shift simulation of the layout's netlist
#==============================================================================
# Cell models come from the slow Liberty, and the memories are empty shells,
# since they are idle in shift mode. The clock gate's model is tb/plrx_scan_cells.sv.
SCAN_DIR    := $(CHECK_DIR)/scan
CELL_LIB    := $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_LIBS  := $(filter %_slow_1p08V_125C.lib,$(MEMORY_VIEWS)) \
               $(KIT_VERILOG)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
SCAN_BENCH  := tb/plrx_scan_cells.sv tb/plrx_scan_tb.sv
VERILATE     = verilator --binary --timing -j $(CHECK_THREADS) -Wno-fatal -Wno-lint -Wno-style \
               --top-module plrx_scan_tb -o plrx_scan_tb

$(SCAN_DIR)/cells.v: $(CELL_LIB) $(MACRO_LIBS)
	@mkdir -p $(SCAN_DIR)
	yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $(CELL_LIB); read_liberty -lib $(MACRO_LIBS); \
	  write_verilog -noattr $@; write_verilog -noattr -blackboxes $(SCAN_DIR)/macros.v"

# scan_sim NETLIST, FOLDER builds and runs the shift testbench
scan_sim = $(VERILATE) -Mdir $(2)/obj $(SCAN_DIR)/cells.v $(SCAN_DIR)/macros.v $(SCAN_BENCH) $(1) \
  > $(2)/verilate.log 2>&1 && $(2)/obj/plrx_scan_tb $$(cat $(SCAN_DIR)/chains.args) > $(2)/sim.log 2>&1

# SCAN_USED_SPARES lists the spare flops that a metal-only change put on a
# chain, which then count as chain flops.
SCAN_USED_SPARES ?=

scan_shift: $(SCAN_DIR)/cells.v
	SCAN_LAYOUT=$(LAYOUT_DB) SCAN_DIR=$(SCAN_DIR) FLOW_VIEWS=$(VIEW_DIR) SCAN_USED_SPARES=$(SCAN_USED_SPARES) \
	  $(LAYOUT_RUN) scripts/scan_chains.tcl > $(SCAN_DIR)/chains.log 2>&1 || (tail -5 $(SCAN_DIR)/chains.log; false)
	@grep "^scan:" $(SCAN_DIR)/chains.log
	@$(call scan_sim,$(SCAN_DIR)/netlist.v,$(SCAN_DIR)) \
	  || (tail -5 $(SCAN_DIR)/verilate.log; grep "scan:" $(SCAN_DIR)/sim.log; false)
	@grep "scan:" $(SCAN_DIR)/sim.log

# A copy of the netlist with the scan input of one flop cut. The chain
# that holds it must fail and the others pass.
scan_shift_bad: scan_shift
	@mkdir -p $(SCAN_DIR)/cut
	sed -f tests/cases/bad/scan_chain_cut.sed $(SCAN_DIR)/netlist.v > $(SCAN_DIR)/cut/netlist.v
	@! cmp -s $(SCAN_DIR)/netlist.v $(SCAN_DIR)/cut/netlist.v || (echo "scan_shift_bad: the case changed nothing"; false)
	@$(call scan_sim,$(SCAN_DIR)/cut/netlist.v,$(SCAN_DIR)/cut); status=$$?; \
	  grep "scan:" $(SCAN_DIR)/cut/sim.log; \
	  test $$status -ne 0 && grep -q "FAIL, 1 of 8 chains" $(SCAN_DIR)/cut/sim.log \
	  && echo "scan_shift_bad: the cut chain was rejected"

#==============================================================================
# Equivalence of the placed netlist
#==============================================================================
include tools/equivalence.mk
include tools/presence.mk

#==============================================================================
# Metal-only change of release 1.4
#==============================================================================
# The scripts of the release 1.4 change on the release 1.3 layout (eco/*.tcl,
# scripts/def_splice.py, scan_hold.tcl, arrival_compare.py, lane_compare.py,
# tools/eco.mk and signoff/plrx_eco.toml) are kept for reference. The
# release 1.5 layout is laid out from the patched sources and needs none of
# them; they run with the Makefile of commit 1780098.

#==============================================================================
# Continuous integration
#==============================================================================
.PHONY: ci

ci:
	THREADS=$(THREADS) bash scripts/ci.sh
