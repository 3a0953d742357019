#------------------------------------------------------------------------------
# eco.mk
# Equivalence checker's list of the cones a patch changes
#------------------------------------------------------------------------------
# The patched RTL is compared with the release 1.3 netlist, register by
# register. The checker's diagnosis names every register and output whose
# next state differs, and the registers that only the patched RTL has. A
# difference is the finding here, so the target fails only when the checker
# refused the job (exit 3 and above) or named nothing.
ECO_CONES_DIR := $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)/eco_cones
ECO_CONES_IN  := $(ECO_CONES_DIR)/in

.PHONY: eco_cones

$(ECO_CONES_IN)/ref.v: $(call stamps,$(ECO_RTL) tools/eco.mk)
	@mkdir -p $(ECO_CONES_IN)
	cp $(EQUIV_LIBS) $(ECO_CONES_IN)/
	$(EQUIV_REF_RUN) --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(ECO_CONES_IN)/ref.findings -o $@ $(ECO_RTL) > $(ECO_CONES_DIR)/ref.log 2>&1 \
	  || (tail -20 $(ECO_CONES_DIR)/ref.log; false)

$(ECO_CONES_IN)/net.v: $(NETLIST) scripts/remove_ports.py
	@mkdir -p $(ECO_CONES_IN)
	python3 scripts/remove_ports.py $< $@ --top $(TOP) --port scan_out
	rm -rf $(ECO_CONES_IN)/stages
	cp -r $(EQUIV_STAGES) $(ECO_CONES_IN)/stages

eco_cones: $(ECO_CONES_IN)/ref.v $(ECO_CONES_IN)/net.v
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(TOP)'" \
	  "verilog_design2_top: '$(TOP)'" \
	  "liberty_files: [$(EQUIV_LIB_LIST)]" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "coarse_cells: true" \
	  "hints: ['in/stages']" \
	  "clock: [clk_core, afe_clk, hclk, scan_clk]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "reset: {rst_core_n: 0, afe_rst_n: 0, hresetn: 0}" \
	  "reset_cycles: 1" \
	  "threads: $(EQUIV_THREADS)" \
	  "budget_wall_s: 900" \
	  "report_json: cones.json" \
	  "log_file: cones.log" > $(ECO_CONES_DIR)/cones.yaml
	@cd $(ECO_CONES_DIR) && $(EQUIV_TOOL) --config cones.yaml > run_cones.log 2>&1; echo $$? > $(ECO_CONES_DIR)/cones.status
	@grep -h "diagnosis: \(points that differ\|not decided\|registers without partner\)" $(ECO_CONES_DIR)/run_cones.log \
	  | sed 's/^.*diagnosis: //' > $(ECO_CONES_DIR)/cones.txt
	@cat $(ECO_CONES_DIR)/cones.txt
	@grep -h "Verdict:" $(ECO_CONES_DIR)/run_cones.log
	@test "$$(cat $(ECO_CONES_DIR)/cones.status)" -le 2 && grep -q "points that differ" $(ECO_CONES_DIR)/cones.txt
