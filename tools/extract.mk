#------------------------------------------------------------------------------
# extract.mk
# Command of the flow's extraction stage
#------------------------------------------------------------------------------
# The finished layout is extracted by OpenROAD's OpenRCX from its DEF, as
# sign-off extracts it. laypnr's own extraction read 4% more capacitance
# than sign-off's on the release 1.2 layout (median over 57,282 nets) and
# 11 to 15% more on the clk_core trunk, with each of its five extraction
# engines (set_extraction_version), so the ECO stage's hold timing at the
# fast corner read up to 18 ps more slack than sign-off's.
# Kept apart from tools.mk, whose checksum every stage follows.
FLOW_EXTRACT_RUN = openroad -no_init -threads $(THREADS) -exit
