# ==============================================================================
# plrx.toml
# Sign-off configuration of the plrx block
# ==============================================================================
include = "signoff/plrx.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/plrx_synth.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/plrx_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/plrx_shift.sdc"]

# Memories
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Port budgets in shift mode
# The plan gives the scan ports 10.0 ns on scan_clk. In shift mode the tester
# holds the functional ports, which are timed on scan_clk alike.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
