#------------------------------------------------------------------------------
# equivalence.mk
# Equivalence of the placed netlist against the RTL
#------------------------------------------------------------------------------

#==============================================================================
# Tools and folders
#==============================================================================
EQUIV_TOOL    := eqcheck
EQUIV_REF_RUN := gatesyn ref
EQUIV_THREADS := 4

# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder behind build/ with the inputs in in/.
EQUIV_DIR     := $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)/equivalence
EQUIV_IN      := $(EQUIV_DIR)/in
EQUIV_NETLIST := $(FLOW_DIR)/3_place.v
EQUIV_STAGES  := $(SYNTH_DIR)/stages

EQUIV_LIBS    := $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(foreach macro,$(MEMORY_MACROS),$(PLATFORM_LIB)/$(macro)_slow_1p08V_125C.lib) \
                 $(KIT_VERILOG)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
EQUIV_LOCAL   := $(addprefix in/,$(notdir $(EQUIV_LIBS)))

empty :=
space := $(empty) $(empty)
comma := ,
EQUIV_LIB_LIST := $(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_LOCAL),'$(lib)'))

.PHONY: equivalence equivalence_bad

#==============================================================================
# Reference and netlist copies
#==============================================================================
# scan_out is tied low in the RTL and driven by the chains in the netlist, so
# it is taken off the reference and off both netlists.
$(EQUIV_IN)/ref.v: $(call stamps,$(RTL_FILES) design.json tools/equivalence.mk)
	@mkdir -p $(EQUIV_IN)
	cp $(EQUIV_LIBS) $(EQUIV_IN)/
	$(EQUIV_REF_RUN) --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_IN)/ref.findings -o $@ $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || (tail -20 $(EQUIV_DIR)/ref.log; false)

$(EQUIV_IN)/synth.v: $(NETLIST) scripts/remove_ports.py
	@mkdir -p $(EQUIV_IN)
	python3 scripts/remove_ports.py $< $@ --top $(TOP) --port scan_out

$(EQUIV_IN)/net.v: $(EQUIV_NETLIST) scripts/remove_ports.py
	@mkdir -p $(EQUIV_IN)
	python3 scripts/remove_ports.py $< $@ --top $(TOP) --port scan_out

# Stage netlists of the same synthesis run, which guide the search
$(EQUIV_IN)/stages/hints.lec: $(NETLIST)
	rm -rf $(EQUIV_IN)/stages
	cp -r $(EQUIV_STAGES) $(EQUIV_IN)/stages

#==============================================================================
# Job files
#==============================================================================
# The proof is made in two steps that chain: the RTL against the synthesized
# netlist, guided by the stages, and that netlist against the placed one. A
# single job ran out of budget on the cones that placement repair rebuilt,
# which the stages do not know.
#
# Registers are free under mode replace in both steps. The reference reads
# past the end of several arrays, where it holds x, so an x of the reference
# may take any value (golden_x dont_care) in the first step. The netlists hold
# no x, and the second step keeps golden_x free. Several clocks force
# control_rule off, and scan_en is held low for the functional path.
# equivalence_job GOLDEN, CANDIDATE, NAME, BUDGET, EXTRA LINES
define equivalence_job
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/$(1)', 'in/ref.v.boxes']" \
	  "  - ['in/$(2)', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(TOP)'" \
	  "verilog_design2_top: '$(TOP)'" \
	  "liberty_files: [$(EQUIV_LIB_LIST)]" \
	  "mode: replace" \
	  $(5) \
	  "clock: [clk_core, afe_clk, hclk, scan_clk]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "threads: $(EQUIV_THREADS)" \
	  "budget_wall_s: $(4)" \
	  "report_json: $(3).json" \
	  "log_file: $(3).log" > $(EQUIV_DIR)/$(3).yaml
endef

EQUIV_RTL_LINES := "golden_x: dont_care" "coarse_cells: true" "hints: ['in/stages']"
EQUIV_NET_LINES := "golden_x: free"

# equivalence_run NAME runs one job and leaves its exit code in NAME.status
define equivalence_run
	cd $(EQUIV_DIR) && rm -f $(1).log $(1).json $(1).status && \
	  /usr/bin/time -f "$(1): %e s wall, %M kB" $(EQUIV_TOOL) --config $(1).yaml > run_$(1).log 2>&1; \
	  echo $$? > $(EQUIV_DIR)/$(1).status; \
	  grep -h "Verdict:" $(EQUIV_DIR)/run_$(1).log; tail -1 $(EQUIV_DIR)/run_$(1).log
endef

EQUIV_INPUTS := $(EQUIV_IN)/ref.v $(EQUIV_IN)/synth.v $(EQUIV_IN)/net.v $(EQUIV_IN)/stages/hints.lec

#==============================================================================
# Check
#==============================================================================
# Only exit 0 of both steps passes. A time-out or an open point ends as 2, a
# refused input as 3 or 4.
equivalence: $(EQUIV_INPUTS)
	@mkdir -p $(EQUIV_DIR)
	$(call equivalence_job,ref.v,synth.v,rtl,420,$(EQUIV_RTL_LINES))
	$(call equivalence_job,synth.v,net.v,layout,180,$(EQUIV_NET_LINES))
	@$(call equivalence_run,rtl)
	@$(call equivalence_run,layout)
	@echo "equivalence: RTL to synthesis exit $$(cat $(EQUIV_DIR)/rtl.status)," \
	  "synthesis to placement exit $$(cat $(EQUIV_DIR)/layout.status)," \
	  "$$(grep -c '^ *sg13g2_\|^ *RM_IHPSG13' $(EQUIV_IN)/net.v) placed cells"
	@test "$$(cat $(EQUIV_DIR)/rtl.status)" -eq 0 && test "$$(cat $(EQUIV_DIR)/layout.status)" -eq 0

# One NAND of the stream output turned into a NOR in a copy of the placed
# netlist, checked in the second step. The checker must fail and name that
# cell among its suspects. A refused input (exit 3 to 5) never counts.
equivalence_bad: $(EQUIV_IN)/ref.v $(EQUIV_IN)/synth.v $(EQUIV_IN)/net.v
	sed '0,/^ sg13g2_nand2_1 \\u_stream_out\./s// sg13g2_nor2_1 \\u_stream_out./' \
	  $(EQUIV_IN)/net.v > $(EQUIV_IN)/net_bad.v
	@! cmp -s $(EQUIV_IN)/net.v $(EQUIV_IN)/net_bad.v || (echo "equivalence_bad: the case changed nothing"; false)
	$(call equivalence_job,synth.v,net_bad.v,layout_bad,600,$(EQUIV_NET_LINES))
	@$(call equivalence_run,layout_bad)
	@flipped=$$(diff $(EQUIV_IN)/net.v $(EQUIV_IN)/net_bad.v | sed -n 's/^> *sg13g2_nor2_1 \\\(u_stream_out\.[^ ]*\) .*/\1/p'); \
	  status=$$(cat $(EQUIV_DIR)/layout_bad.status); \
	  test $$status -eq 1 -o $$status -eq 2 \
	  && grep -q "suspect: $$flipped " $(EQUIV_DIR)/run_layout_bad.log \
	  && echo "equivalence_bad: the copy with $$flipped flipped was rejected (exit $$status)"
