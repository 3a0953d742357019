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

# Port budgets that the locked limits leave out
# The plan gives the scan ports 10.0 ns, on scan_clk in shift mode and on
# clk_core in func mode, where they are false paths. In shift mode the tester
# holds the functional ports, which are timed on scan_clk alike.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Memory read ports
# The single-port memories' Liberty limits each read-data pin to 6.4e-14 pF,
# a value in the wrong unit that no wire or cell input meets. Their delay
# tables end at 0.064 pF, which the SDC holds on these pins instead.
[[timing.macro_pin]]
name = ["u_equalizer.channel_ram*.sram/A_DOUT*", "u_deinterleaver.deinterleave_ram*.sram/A_DOUT*", "u_viterbi.survivor_ram.sram/A_DOUT*"]
reason = "the Liberty load limit of 6.4e-14 pF is below any wire; the SDC holds these pins to the 0.064 pF that the delay tables cover"
