#------------------------------------------------------------------------------
# presence.mk
# Fails when a tool of the flow is missing
#------------------------------------------------------------------------------
FLOW_TOOLS := gatesyn laypnr poppy eqcheck openroad yosys verilator klayout signoff

.PHONY: tools-present

tools-present:
	@status=0; \
	for tool in $(FLOW_TOOLS); do \
	  if ! command -v $$tool > /dev/null; then echo "missing tool: $$tool"; status=1; fi; \
	done; \
	if [ -z "$$PDK_ROOT" ] || [ ! -d "$$PDK_ROOT/ihp-sg13g2" ]; then echo "missing PDK: \$$PDK_ROOT/ihp-sg13g2"; status=1; fi; \
	exit $$status
