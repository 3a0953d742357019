# ------------------------------------------------------------------------------
# cases.mk
# Regenerates tests/cases from the reference model
# ------------------------------------------------------------------------------
PYTHON       ?= python3
MODEL_DIR    := model
CASES_DIR    := tests/cases
MODEL_FILES  := $(MODEL_DIR)/gen_cases.py $(MODEL_DIR)/plrx_codes.py \
                $(MODEL_DIR)/plrx_formats.py $(MODEL_DIR)/plrx_modem.py

.PHONY: cases model-check model-selftest

# The generator exits non-zero if a case does not decode, leaving the old files
cases: $(CASES_DIR)/README.rst

# Only the generated files are replaced; the hand-written bad/ folder stays
$(CASES_DIR)/README.rst: $(MODEL_FILES)
	rm -rf $(CASES_DIR).new
	$(PYTHON) $(MODEL_DIR)/gen_cases.py --output $(CASES_DIR).new
	cp -r $(CASES_DIR).new/. $(CASES_DIR)/
	rm -rf $(CASES_DIR).new

model-check:
	$(PYTHON) $(MODEL_DIR)/gen_cases.py

model-selftest:
	$(PYTHON) $(MODEL_DIR)/selftest.py
