# ==============================================================================
# plrx.toml
# Sign-off configuration of the plrx block
# ==============================================================================
include = "signoff/plrx.limits.toml"
design = "build/src/design.json"
patience = 3

# The patched copy of the release 1.3 sources, its synthesis and layout,
# built by make sources and make gds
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

[[mode]]
name = "capture"
sdc  = ["constraints/plrx_capture.sdc"]

# Memories
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Clock of the capture mode, which the locked limits leave out
# The tester's clock of the shift mode, with the same period and uncertainty.
[[timing.clock]]
name = ["scan_clk"]
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.5]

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

# In capture mode the tester applies every input and strobes every output on
# scan_clk, the scan enable included, with the budget of the shift mode.
[[timing.port]]
name = ["*"]
modes = ["capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Memory read ports
# The single-port memories' Liberty limits each read-data pin to 6.4e-14 pF,
# a value in the wrong unit that no wire or cell input meets. Their delay
# tables end at 0.064 pF, which the SDC holds on these pins instead.
[[timing.macro_pin]]
name = ["u_equalizer.channel_ram*.sram/A_DOUT*", "u_deinterleaver.deinterleave_ram*.sram/A_DOUT*", "u_viterbi.survivor_ram.sram/A_DOUT*"]
reason = "the Liberty load limit of 6.4e-14 pF is below any wire; the SDC holds these pins to the 0.064 pF that the delay tables cover"

# Design exceptions
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the afe_clk or hclk flops to the clk_core flops"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "AHB-Lite SEQ and NONSEQ transfers are served alike, so only htrans[1] is read"

# Clock domain crossings
# The three functional clocks are mutually asynchronous, and every crossing
# between them is built as an asynchronous converter.
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.acknowledge_level", "u_ahb_bridge.request_level", "u_registers.irq_core",
        "u_sample_fifo*.overflow_toggle", "u_sample_fifo*.read_ack", "u_sample_fifo*.read_clearing",
        "u_sample_fifo*.read_gray", "u_sample_fifo*.write_ack", "u_sample_fifo*.write_clearing",
        "u_sample_fifo*.write_gray"]
reason = "four-phase bridge levels, the interrupt level, the sample FIFOs' Gray pointers and their clear and overflow handshakes, each into a two-stage synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
reason = "asserted asynchronously and released through the core reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["afe_rst_n"]
to = ["u_afe_reset_sync.stage1", "u_afe_reset_sync.stage2"]
reason = "asserted asynchronously and released through the AFE reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["u_ahb_bridge.core_alive"]
reason = "the core's out-of-reset flag, cleared by rst_core_n, reaches the bus side through a two-stage synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage2"]
to = ["u_sample_fifo*.u_read_reset_sync.stage1"]
reason = "the synchronised core reset, as data, tells each FIFO's write side through a two-stage synchroniser that the read side is out of reset"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.held_write", "u_ahb_bridge.held_write_data", "u_ahb_bridge.held_address"]
to = ["u_registers.access_write", "u_registers.access_data", "u_registers.access_address"]
reason = "held by the bus side from the request until the acknowledge, and taken by the core side after the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.response_error", "u_ahb_bridge.response_data"]
to = ["u_ahb_slave.state", "u_ahb_slave.read_data"]
reason = "held by the core side with the acknowledge and taken by the bus side after the synchronised acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_sample_fifo*.memory"]
to = ["u_decimator.g_history[*].front", "u_registers.sample_first"]
reason = "each FIFO word is written on the afe_clk edge that moves the write pointer, and read only below that pointer after its four clk_core stages (the two-stage synchroniser and two retiming registers), with the data path bounded at 8.333 ns"

# Scan inserted by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin after the floorplan and stitches eight chains by location, with lockup latches between domains"

# Faults of the memory test
# Each patch plants one memory fault in rtl/, and the memory test run of the
# patched bench must fail on it. The patched copy is made again from the
# planted sources first.
[[fault]]
patch = "tests/faults/stuck_cell_channel_ram.patch"
build = "make sources"
fails = "bench:run/test=mbist"

[[fault]]
patch = "tests/faults/port_b_fft_ram.patch"
build = "make sources"
fails = "bench:run/test=mbist"

[[fault]]
patch = "tests/faults/aliased_addresses_deinterleave_ram.patch"
build = "make sources"
fails = "bench:run/test=mbist"

[[fault]]
patch = "tests/faults/open_address_net_fft_ram.patch"
build = "make sources"
fails = "bench:run/test=mbist"

[[fault]]
patch = "tests/faults/open_mask_net_survivor_ram.patch"
build = "make sources"
fails = "bench:run/test=mbist"

[[fault]]
patch = "tests/faults/men_stuck_deinterleave_ram.patch"
build = "make sources"
fails = "bench:run/test=mbist"

# Equalizer sweep count
# A sweep that stays active one cycle after its last tone must fail the
# workload run's count of 768 tone slots a full sweep.
[[fault]]
patch = "eco/faults/eq_sweep_longer.patch"
build = "make sources"
fails = "bench:run/test=workload"

# Design rules
# The main deck runs in full. The kit's extra rules are left out, as a
# release of a block over 10,000 cells leaves them out, because they ran
# over 2.5 hours on this die without an end.
[decks]
extra_rules = false

# Hand-off views
# The views that the chip reads as text are committed as built by make views
# and copied by make handoff.
[[rebuilt]]
committed = "handoff/plrx.lef"
built = "build/handoff/plrx.lef"

[[rebuilt]]
committed = "handoff/plrx_*_func.lib"
built = "build/handoff/plrx_*_func.lib"

[[rebuilt]]
committed = "handoff/plrx_*_shift.lib"
built = "build/handoff/plrx_*_shift.lib"

[[rebuilt]]
committed = "handoff/plrx_*_capture.lib"
built = "build/handoff/plrx_*_capture.lib"

[[rebuilt]]
committed = "handoff/plrx_func.sdc"
built = "build/handoff/plrx_func.sdc"

[[rebuilt]]
committed = "handoff/plrx_shift.sdc"
built = "build/handoff/plrx_shift.sdc"

[[rebuilt]]
committed = "handoff/plrx_capture.sdc"
built = "build/handoff/plrx_capture.sdc"
