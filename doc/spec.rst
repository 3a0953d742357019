..
   ===========================================================================
   spec.rst
   Awaji-PLRX block specification and implementation plan
   ===========================================================================

==============================
Awaji-PLRX Block Specification
==============================

1. Design
=========

Awaji-PLRX is the three-phase narrowband power-line OFDM receiver of the
data-concentrator modem chip. It is implemented flat in IHP SG13G2 as one
level, top module ``plrx``, with about 32,000 standard-cell instances and ten
SRAM macros. An external AFE sends each mains phase's 16-bit samples and four
gain bits at 4.8 MSPS over a source-synchronous DDR link. After capture and
one asynchronous FIFO per phase, a single datapath on clk_core is shared by
the three phases. It decimates, transforms, equalizes, demaps, deinterleaves
and decodes, and the decoded bytes leave on a 32-bit valid/ready stream. A
32-bit AHB-Lite slave carries configuration, tone maps and status.

Ports, formats and registers are given in the Awaji-PLRX Block Interface.
The targets that the block is built and signed off against are listed in
this table.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Target
   * - clk_core
     - 120 MHz (8.333 ns) at slow_1p08V_125C, setup uncertainty 0.25 ns,
       insertion delay at most 3.0 ns, skew at most 0.6 ns
   * - afe_clk
     - 48 MHz (20.833 ns), forwarded, both edges, asynchronous, setup
       uncertainty 0.5 ns, skew at most 0.5 ns
   * - hclk
     - 64 MHz (15.625 ns), asynchronous, setup uncertainty 0.5 ns
   * - scan_clk
     - 25 MHz (40.0 ns), scan shift only
   * - Hold uncertainty
     - 0.05 ns on every clock at every corner
   * - AFE lanes
     - Valid 3.0 ns before to 3.0 ns after each edge, pin-to-capture
       delay within 0.5 ns of the clock's, lanes within 0.3 ns of one
       another
   * - AHB-Lite
     - Input and output delay 7.0 ns on hclk
   * - Decoded stream
     - Input and output delay 3.3 ns on clk_core
   * - Outline
     - About 1.4:1 at 56% starting utilization
   * - Layers
     - Metal1 to Metal5 for signals, Metal5 and TopMetal1 for the grid,
       TopMetal2 left to the chip
   * - Static IR drop
     - At most 3% per rail
   * - Throughput
     - The equalizer sustains one tone per cycle
       (bench_eq_tones_per_cycle at least 1.0)


2. Clocks, Resets and Modes
===========================

2.1 Clocks
----------

Four clocks enter on ports of the same names, and none is divided or
generated inside the block. Each functional clock passes a clock
multiplexer (``plrx_clock_mux``) at its root, which selects scan_clk while
test_mode is 1. The three functional domains are mutually asynchronous, and
every crossing between them is an asynchronous converter, so that no clock
tree is balanced against another. The domains are listed in this table.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Clock
     - Period
     - Logic
   * - clk_core
     - 8.333 ns
     - Datapath, register file, read sides of the sample FIFOs, core side
       of the AHB bridge, all ten macros
   * - afe_clk
     - 20.833 ns
     - Lane capture, deserializers, write sides of the sample FIFOs
   * - hclk
     - 15.625 ns
     - AHB-Lite slave, hclk side of the bridge, irq synchronizer
   * - scan_clk
     - 40.0 ns
     - Every register in shift and capture

2.2 Resets
----------

Each domain has its own active-low reset input. rst_core_n and afe_rst_n
are asserted asynchronously and released through a two-stage reset
synchronizer (``plrx_reset_sync``) in their own domain. hresetn is released
synchronously to hclk by the system, as AHB-Lite requires, so it resets the
hclk logic directly and is timed as an hclk input. The slave can therefore
accept a transfer in the first cycle after hresetn rises. While test_mode is
1 the synchronized resets are held inactive. In a scan test the reset inputs
themselves are also held at 1 (section 10.4).

A reset of one domain never clears flops of another running domain
asynchronously. Where a reset must act in another domain, a copy of it is
synchronized into that domain, assertion and release both, and acts
synchronously there. The following table gives what a reset of each domain
alone does.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Action when asserted alone
   * - rst_core_n
     - Clears the datapath, the register file (every register to its reset
       value), the read sides of the sample FIFOs and the core side of the
       AHB bridge. The write side of each sample FIFO is cleared
       synchronously in afe_clk by a synchronized copy of the core reset.
       The AHB slave learns through a synchronized core-ready flag that the
       core is in reset, then answers every transfer with ERROR and starts
       no request. dec_valid is 0. A memory test stops and its status is
       cleared. Macro contents are not cleared.
   * - afe_rst_n
     - Clears lane capture, the deserializers and the write sides of the
       sample FIFOs. The read side of each FIFO is cleared synchronously in
       clk_core by a synchronized copy of afe_rst_n, which must reach it no
       later than the cleared write pointer does, so that the read side
       never compares its pointer with a write pointer from the other side
       of the reset. The rest of the core keeps running.
   * - hresetn
     - Clears the AHB slave and the transfer that the hclk side of the
       bridge holds for it. The bridge loads the request fields at a
       launch, and the request level rises at the next hclk edge only if
       the launch flag, which hresetn clears, is still set. The request
       level is the only flop outside hresetn that decides on a launch, so
       an assertion at either edge either makes the request on fields
       loaded before the reset or does not make it. A four-phase handshake
       under way is not cut. Both sides complete it on the request fields
       that it started with, so a request that the core side has taken is
       done in full, and its acknowledge answers no transfer. A transfer
       accepted after release waits in its data phase until that handshake
       has ended. The request level is cleared while the core is in reset,
       which every power-up includes. The hclk side of the irq
       synchronizer is cleared, so irq is 0.

After any reset, delivery of samples restarts at the first whole word
framed by afe_frame after both sides of the FIFO are out of reset. No port
accepts a transfer while the logic behind it is in reset: AFE words are
discarded while either FIFO side is in reset, AHB transfers get ERROR
while the core is in reset, and the stream offers nothing. The outcome of a
reset that meets a transfer is given in the Block Interface, section 11.

2.3 Modes
---------

Three sign-off modes are defined in the table below. Their constraints are
``constraints/plrx_func.sdc``, ``constraints/plrx_shift.sdc`` and
``constraints/plrx_capture.sdc``.

.. list-table::
   :header-rows: 1
   :widths: 12 34 54

   * - Mode
     - Case analysis
     - Clocks
   * - func
     - test_mode 0, scan_en 0
     - clk_core, afe_clk and hclk at their periods
   * - shift
     - test_mode 1, scan_en 1
     - scan_clk only, reaching every register through the root
       multiplexers
   * - capture
     - test_mode 1, rst_core_n 1, afe_rst_n 1, hresetn 1, scan_en not
       held
     - scan_clk only, as in shift

The capture mode times the capture cycle of a stuck-at pattern, in which
one scan_clk pulse clocks every register through the three root
multiplexers (section 10.4). Its clock, paths and ports are given in this
table.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Item
     - Capture mode
   * - Clock
     - scan_clk at 40.0 ns, the tester's clock as in shift. Setup
       uncertainty 0.5 ns, hold uncertainty 0.05 ns, 5% OCV early and late,
       slow and fast corners.
   * - Resets
     - rst_core_n, afe_rst_n and hresetn are held at 1, because the capture
       procedure holds every reset inactive in shift and capture. The reset
       synchronizers and the hclk logic, which the reset inputs clear
       directly, then shift and capture like the other flops, and no
       pattern exercises a check on a reset net.
   * - scan_en
     - Not held. It is an input on scan_clk, so its paths to the scan
       enable of each flop, to the test input of each clock gate and to the
       memory-enable forcing in the wrappers are timed, and both the
       functional and the scan input of each flop are timed.
   * - Paths
     - Every register-to-register path, the paths between the former
       functional domains included, every memory path, and the paths of
       the falling-edge lane flops at half a period. The mode has no false
       path, multicycle path or clock group, because in capture each path
       lies inside one clock and a pattern can exercise any of them.
   * - Ports
     - Every other input and output on scan_clk, with input and output
       delay from 0 to 10.0 ns at the mean register arrival, the budget
       that shift mode gives. The AFE lanes keep their minimum of 0, so
       their hold in capture rests on the afe_clk tree's test-mode arrival
       (section 10.4) and not on a lane buffer.


3. Ports
========

Ports are grouped by interface and placed on the edge that this table
gives. The full port list is in the Block Interface, section 1.

.. list-table::
   :header-rows: 1
   :widths: 20 24 56

   * - Interface
     - Edge
     - Ports
   * - AFE link
     - west, at band B1
     - afe_clk, afe_rst_n, afe_data[2:0], afe_frame
   * - AHB-Lite slave
     - north, in the opening at the east end of row N
     - hclk, hresetn, hsel, haddr[15:0], htrans[1:0], hwrite, hsize[2:0],
       hwdata[31:0], hready, hreadyout, hrdata[31:0], hresp, irq
   * - Decoded stream
     - east, beside band B2 and row C2
     - dec_data[31:0], dec_keep[3:0], dec_phase[1:0], dec_last, dec_error,
       dec_valid, dec_ready
   * - Core clock and reset
     - east, at the mouth of the channel
     - clk_core, rst_core_n, scan_clk
   * - Test
     - south, in the gap of row S
     - test_mode, scan_en, scan_in[7:0], scan_out[7:0]


4. Units and Pipeline
=====================

4.1 Overview
------------

The datapath runs on clk_core. One decimated sample arrives per phase every
100 cycles, and one OFDM symbol period of 278 samples lasts 27,800 cycles.
Every unit is a module in a file of its own. The units, their throughput
and their latency budgets are listed in this table. Latencies are planned
figures, and the testbench measures the ones that the ports show.

.. list-table::
   :header-rows: 1
   :widths: 17 20 33 30

   * - Unit
     - Module
     - Throughput
     - Latency
   * - Lane capture
     - plrx_afe_capture
     - One 20-bit word per lane per 10 afe_clk periods
     - One word plus 2 afe_clk cycles
   * - Sample FIFOs
     - plrx_sample_fifo
     - Depth 8, 20-bit words
     - 4 or 5 clk_core cycles through the Gray pointer synchronizer and
       two retiming registers
   * - Decimator
     - plrx_decimator
     - One output per phase per 100 cycles, 33 cycles of work each
     - Filter group delay plus 33 cycles
   * - FFT
     - plrx_fft
     - One butterfly per 2 cycles, about 2,100 cycles per phase symbol
     - About 2,100 cycles plus one per stall cycle
   * - Equalizer
     - plrx_equalizer
     - One tone per cycle, phases interleaved, 768 cycles per sweep
     - About 12 cycles from FFT RAM read to soft value
   * - Demapper
     - plrx_demapper
     - One tone per cycle, 1 to 3 soft values
     - 2 cycles
   * - Deinterleaver
     - plrx_deinterleaver
     - One bank write per 16 soft values
     - Block available at its last soft value
   * - Viterbi decoder
     - plrx_viterbi
     - 64/VIT_ACS cycles per trellis step (4 at VIT_ACS = 16)
     - 8,184 cycles per block plus final traceback and copy (about 300)
   * - RS decoder
     - plrx_rs_decoder
     - One codeword per block
     - About 1,000 cycles to the first output byte
   * - Stream output
     - plrx_stream_out
     - At most one word per cycle. A block leaves over about 620 to 670
       cycles, as the RS decoder gives its bytes.
     - 2 cycles
   * - AHB-Lite slave
     - plrx_ahb_slave
     - One transfer at a time
     - Wait states until the core completes
   * - AHB bridge
     - plrx_ahb_bridge
     - Four-phase request and acknowledge
     - One hclk cycle from launch to request, then 2 to 3 cycles each
       way
   * - Register file
     - plrx_registers
     - One request at a time
     - 1 cycle, or up to 5 for a channel RAM
   * - Memory test sequencer
     - plrx_mbist
     - One memory operation per cycle to all selected memories
     - 12,293 or 24,581 cycles per test (section 10.2)
   * - Memory test collar
     - plrx_mbist_collar
     - One per memory wrapper, one compare per port per cycle
     - Compare 2 cycles after the operation

VIT_ACS is 16. The first synthesis can change it within 8 to 32 (section
4.8), and the count chosen and its reason are recorded in runs/.

4.2 Decimator
-------------

The decimator compensates the gain code (x = sample * 2^(7-g)), mixes by
exp(-j pi n / 4), filters with a 4:1 low-pass FIR and saturates I and Q to
16 bits. It is time-shared over the three phases, taking 33 cycles per
output sample, so it needs 99 of every 100 cycles. It reads each FIFO as
words arrive, also while the phase is idle, so that no FIFO fills. It counts
the start offset after an arm, skips the first prefix_length - 8 samples of
every symbol period and writes the next 256 into the filling half of
fft_ram p, sample n at address {half, bitrev8(n)}. When a symbol is
complete it hands the half to the FFT and switches to the other half. The
symbol of the period in which the frame ends is not handed on, and the
half is filled again by the next frame. A phase whose frame has ended
reads running until every half that it handed on has been released, and
it takes no arm until then.

For a fixed level of the AFE samples, the decimator output falls by one
half for each step of the gain code. A full-scale sine gives about 16,384
at code 0 and about 128 at code 7.

4.3 FFT
-------

The FFT is a 256-point radix-2 decimation-in-time transform, computed in
place in the phase's half, with twiddles from a ROM of 16-bit values. Its
first, third and fifth stages scale by 1/2 and the other five do not, so it
gives the DFT divided by 8, with one rounding, half up, and a saturation to
16 bits at each butterfly output. It leaves tone k at address {half, k}.
One butterfly per two cycles reads two words and writes two words, which
fills both ports of the macro. Between stages the FFT waits for its
pipeline to drain, so that no read overtakes the previous stage's write.
Decimator writes (port A) and equalizer reads (port B) take precedence and
stall the FFT for the cycle in which they use the macro. Symbols are
transformed in the order in which they complete, one at a time.

The first stages scale because a full-scale OFDM symbol has its highest
peaks there, and the last three do not, so that the rounding of a weak
symbol stays small. Frames on 193 and 256 tones whose AFE samples peak at
full scale at gain code 0, over flat and multipath channels, stay below
21,100 at every butterfly output in simulation. A spectral line at the
decimator output above an amplitude of about 1,000 saturates its bin, and
so does a frame on fewer than about 40 tones at full AFE scale at gain
code 0.

4.4 Equalizer and tracking loop
-------------------------------

A sweep equalizes the 256 tones of up to three phases in 768 cycles. Cycle
n of a sweep serves phase n mod 3 at sweep position n div 3, and position
t is tone (t + 128) mod 256, so the tones are visited in frequency order,
from the most negative frequency to the most positive. For each tone the
equalizer reads Y[k] from fft_ram p (port B) and the channel word from
channel_ram p in the same cycle, and computes Z[k] = W[k] Y[k] / 2^14.
Z is rounded and saturated to +-8191 on each part from the full width of
the product sum.

The phase tracking loop is a second-order loop that runs from tone to tone
along the sweep. Its state per phase is a phase estimate and a slope (phase
change per tone). For every active tone the loop:

#. rotates Z[k] by the phasor of the current phase estimate,
#. slices the result to the nearest constellation point (during training
   the known PRBS9 point is used instead) and detects the phase error,
#. adds the error shifted right by loop_ki to the slope, adds the error
   shifted right by loop_kp and the new slope to the phase, and forms the
   phasor for the next tone of that phase.

These three steps are three registered stages, and the three phases'
states travel around this ring, so each phase's update closes in exactly
three cycles. No stage may be added to the ring. The ring carries the
phasor (cosine and sine), which the loop-filter stage computes, so the
rotate stage holds only the complex multiply. If that stage misses timing
at the slow corner, the loop is built in polar form instead, with angle and
magnitude from a pipelined CORDIC outside the ring, so that rotation becomes
a subtraction. Only an active tone of weight 8 or more corrects the loop.
Every other tone has a zero error, so the phase advances by the slope alone.

A timing drift between a meter and the concentrator gives a phase that
grows linearly with frequency, which the slope term follows across the
sweep. The update of the sweep's last tone (position 255) therefore takes
the slope back instead of adding it. With the slope v held before that
update and S the sum of the slopes that advanced the phase at positions
128 to 254, it sets

   phase = phase + (error >>> loop_kp) - v - 2 S

and adds the error shifted right by loop_ki to the slope only. The next
sweep then starts near the phase that its lowest tone had one symbol
earlier. The ring carries S as a third state of each phase and needs no
extra stage. Without this step the estimate would carry the phase of the
highest tone into the lowest one, an error of about 90 degrees at a drift
of 0.25 decimated sample. Setting the phase back by 255 times the last
slope instead multiplies that slope's noise by 255, and in the reference
model it left offset_phases, mixed_maps, drift and stall uncorrectable.

The LMS update adapts W[k] on every active tone whose Y[k] is not zero. Let
R be Z[k] rotated by the phase estimate and D the decision (the training
point during training), on the circle of radius 2048. The update is the
normalized form W <- W + W (1 - R/D) 2^-s, which near convergence equals
the reference model's W + 2^-s (D - R) W / R and needs no divider. The
shift s is lms_step_train during the two training symbols and lms_step_data
during data symbols. A tone whose Y[k] is zero gives no error, and its W is
not written. The new W is written back through the macro's bit mask, which
changes bits [39:0] only, in the write-back slot of the same phase.
The equalizer releases a half to the decimator in the write-back cycle of
the tone at position 255 of that half's symbol, so no write-back of a
symbol follows its release. Training symbols give no soft values.

4.5 Sweep start and deadline
----------------------------

A symbol is ready when its FFT has finished. A sweep starts when every
running phase has a ready symbol, or when the oldest ready symbol reaches
its deadline. A phase that is not ready at the start leaves its slots
empty, and its loop state passes unchanged.

The deadline of a symbol lies 8 decimated samples, 800 cycles at the
nominal sample rate, before the decimator begins to refill that symbol's
half. That is more than the 768-cycle sweep and the 13 cycles to its last
write-back, so every read and write-back of the symbol is done before the
first sample of the refill is written. Because the in-place FFT leaves
samples and tones at bit-reversed addresses of each other, a sweep that
started later would read some tones (tone 128 shares an address with sample
1) after they were overwritten. With the reset prefix length the refill
begins 300 samples (30,000 cycles) after the symbol's last sample, so the
deadline is at 29,200 cycles. The FFT of the last of three queued phases
ends within about 6,600 cycles, so the deadline is reached only when phases
are far apart.

If the decimator begins a refill before the half has been released, that
is before its symbol has been read and written back in full,
deadline_miss is set for the phase. This cannot happen with legal
settings, and the testbench checks that it stays 0 in every run.

4.6 Demapper and deinterleaver
------------------------------

The demapper turns each active data tone into 1, 2 or 3 soft values by its
modulation and scales them by its weight. The soft values cross the east
channel to band B2, where a 64-bit packing register per phase collects them
in arrival order and writes a whole bank word when sixteen have arrived,
flushing at the end of a block. A tone's three 8PSK values can straddle two
words, which the packing register absorbs. Arrival position a is stored in
the phase's bank half at word a div 16, bits [4 (a mod 16) +: 4].

When the first soft value of a block arrives, the deinterleaver takes a
free half of the phase's bank. If neither half is free, the whole block of
4,092 values is dropped, lost_block is set for the phase and its LOST_COUNT
is incremented. At the end of each block the blocks taken are compared with
frame_blocks. When they have reached or passed it, frame_done is set and the
rest of the symbol is discarded, so a frame_blocks written mid-frame below
the blocks already taken ends the frame at the end of the block under way.

4.7 Viterbi decoder and survivor memory
---------------------------------------

The Viterbi decoder takes full halves in the order in which their blocks
completed. It reads soft values in coded order, coded bit c at arrival
position (c mod 66) * 62 + (c div 66), which needs at most two bank words
per trellis step. It has VIT_ACS add-compare-select units and takes
64/VIT_ACS cycles per step, and it writes the 64 decisions of each step as
one survivor word.

A block has 2,046 trellis steps, but decoded bits must leave traceback long
before the last soft value of the block is read, and they cannot be written
into the half while unread soft values lie spread through its words.
survivor_ram is therefore split. Words 0 to 191 are a circular traceback
window of three 64-step segments: one is being written, one serves as the
merge length and one is being decoded. Every 64 steps a traceback of 128
steps runs over the two older segments and yields 64 decoded bits, which
are written as one word. Words 192 to 255 hold the decoded bits of two
codewords, 32 words each, one filling while the other is copied. At the end
of a block the tail has returned the trellis to state 0, and the final
traceback starts there. Once the block's last soft value has been read and
its last bits decoded, the 32 words (2,046 decoded bits, which are the 255
bytes and the six tail bits, followed by two zero bits) are copied into
words 0 to 31 of the block's half, and the half then holds the
decoded bytes until they have been sent. No codeword is held in
flip-flops.

4.8 VIT_ACS
-----------

VIT_ACS is set within 8 to 32, nearest the planned size among the values
whose bank and survivor schedules sustain 64/VIT_ACS cycles per step
(section 5). At 16 a step takes four cycles: one survivor write and two
traceback reads per step, and one decoded-bit write per 64 steps, fill 193
of 256 survivor cycles, and the bank carries at most two reads per step.
With one single-port survivor RAM, 32 does not qualify, because a step of
two cycles leaves no room for the traceback reads. Nothing is padded to
reach a size.

4.9 RS decoder and stream output
--------------------------------

The RS decoder takes decoded halves in order. A first pass over the 32
words computes the syndromes, then Berlekamp-Massey and a Chien search with
Forney's formula find up to 8 byte errors. A second pass reads the 239 data
bytes, applies the corrections and hands them to the stream output, which
packs them into 60 words. A codeword with more than 8 byte errors is sent
uncorrected with dec_error on every word. The half is freed when its last
byte has been handed over. dec_data holds while dec_valid is 1 and dec_ready
is 0, and a partial block is never sent.

4.10 Frame timing and throughput
--------------------------------

The host sets start offset, prefix length and blocks per frame per phase,
because the concentrator schedules the meters that answer it. At 8PSK on
every tone a phase produces 768 soft values per symbol, so a block takes
5.33 symbols (1.24 ms). The Viterbi decoder needs 8,184 cycles per block,
which is 17% of its time with three phases at that rate.

The sustained workload of the testbench runs all three phases at 8PSK on
every tone with aligned symbols, and prints ``FIGURE eq_tones_per_cycle``,
SWEEP_TONES divided by SWEEP_CYCLES. Both count the cycles of full sweeps,
so the figure is 1.0 by construction of the three-cycle rotation and is not
a measurement. The workload run measures the sweeps instead. SWEEP_TONES
must be 768 times the number of full sweeps that the frame's symbols give,
which a sweep one cycle longer fails. SWEEP_TONES is also read during each
sweep, and the bench's own clk_core edges around the first and last read
bound the rate, whose upper bound must reach 1.0 tone per cycle. The bus
reads resolve the rate to about 3%, and a sweep that starts late or pauses
between sweeps changes neither count, so neither is seen at the ports.


5. Memories
===========

5.1 Macros
----------

Every macro sits behind a wrapper (``rtl/plrx_sram_*.sv``) that ties the
BIST inputs inactive and A_DLY and B_DLY to 1, holds the memory test's
collar and input multiplexer (section 10.2), and forces the memory enables
off while scan_en is 1. Each macro's read data goes straight into a
flip-flop with no logic in between (section 6.1). The macros are listed in
this table.

.. list-table::
   :header-rows: 1
   :widths: 22 32 16 30

   * - Instances
     - Macro
     - Size (um)
     - Use
   * - fft_ram0..2
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - Per-phase ping-pong, two halves of 256 words {I, Q}
   * - channel_ram0..2
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 596.48 x 118.78
     - Per-phase tone map and W, one word per tone
   * - deinterleave_ram0..2
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - Per-phase bank, two halves of 256 words of sixteen soft values
   * - survivor_ram
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - Traceback window (192 words) and decoded bits (64 words)

The ten macros cover 3 x 150,650 + 3 x 70,850 + 3 x 150,102 + 93,181 =
1,207,988 um2.

5.2 Access schedules
--------------------

The users of each macro and the order of precedence between them are given
in this table. Agents that never meet on one half or one address are
ordered by the schedule alone.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Macro
     - Schedule
   * - fft_ram p
     - Port A: decimator writes (one per 100 cycles) over FFT accesses.
       Port B: equalizer reads (one per 3 cycles during a sweep) over FFT
       accesses. The FFT stalls for any cycle in which either is served,
       and both can be served in the same cycle. The decimator fills one
       half while the FFT and then the equalizer use the other, and the
       deadline keeps the equalizer's reads ahead of the refill. The FFT
       never reads and writes one address in the same cycle.
   * - channel_ram p
     - A fixed rotation of three cycles: equalizer read, equalizer
       write-back of bits [39:0], host access. A host write of the map
       changes bits [47:40] only. The host waits at most three cycles.
   * - deinterleave_ram p
     - The packing write of a complete word takes the next cycle. Then, in
       order of precedence: Viterbi reads, the copy of decoded bits, RS
       decoder reads. Packing fills one half while the others use the other
       half. A Viterbi read that loses a cycle stalls the trellis by one
       cycle. The load is at most 1/16 + 1/2 of the cycles at VIT_ACS = 16.
   * - survivor_ram
     - Per trellis step of four cycles: one decision write, two traceback
       reads, and one decoded-bit write per 64 steps or an idle cycle. The
       order of precedence is decision write, decoded-bit write, traceback
       read, then the copy's reads of the decoded area, which take the idle
       cycles.

A host W write during a sweep of the same phase can be overwritten by that
sweep's write-back of the same tone, and the later write wins. Software
writes W while the phase is idle, and map writes are safe at any time. The
equalizer makes no access to channel_ram p or fft_ram p while phase p
reads idle.


6. Timing Budgets
=================

6.1 Macro read path
-------------------

At the slow corner the slowest macro read takes 6.70 ns. With the 5% late
derate that is 6.70 x 1.05 = 7.04 ns, of the 8.333 - 0.25 = 8.08 ns left
after setup uncertainty. The remaining 1.04 ns must hold the capture flop's
setup time, the clock skew between the macro and the flop and the wire, so
the capture flop sits at the macro's pins with no logic before it. The
reviewed estimate is about 0.8 ns of slack.

Macro inputs need up to 1.06 ns of hold at the slow corner and 0.41 ns at
the fast corner. Every macro input path is planned with hold buffers and
repaired with a hold margin of 0.1 ns.

6.2 AFE link
------------

The link is timed against the afe_clk pin on both edges. The half period is
20.833 / 2 = 10.4165 ns, and data is valid from 3.0 ns before to 3.0 ns
after each edge. The maximum input delay is therefore 10.4165 - 3.0 = 7.416
ns, and the minimum is 3.0 ns, for the rising and the falling edge. A bit
launched at one edge is captured at the opposite edge, so the same-edge
pairs are excluded for setup only. The binding hold check is the data that
changes 3.0 ns after an edge against the flop that captures at that same
edge, so the opposite-edge pairs are excluded for hold only, and the
same-edge hold check stays in.

Setup then has 3.0 - 0.5 = 2.5 ns before matching and flop setup, about
1.7 ns of slack, and hold has about 2.4 ns. Slack is large, so the binding
requirement is matching. The capture flops sit within 100 um of their
pins, and each data lane carries delay cells that bring its pin-to-D delay
within 0.5 ns of the clock's pin-to-CK delay at both corners, and within
0.3 ns of the other lanes.

6.3 Clock crossings
-------------------

Every crossing between clk_core, afe_clk and hclk is bounded with
set_max_delay -ignore_clock_latency at 8.333 ns and excluded for hold. The
bound is the smallest functional period, clk_core's, in both directions,
because a Gray pointer can advance on consecutive clk_core edges. A bound at
the slower clock's period (20.833 ns for afe_clk) would let the pointer's
bits skew past one code, so the far side could read a value that is
neither the old nor the new pointer. The asynchronous reset inputs
rst_core_n and afe_rst_n are bounded in the same way. No clock groups and
no blanket false paths are used.

6.4 Port budgets
----------------

AHB-Lite inputs and outputs, hresetn included, have 7.0 ns on hclk, which
leaves 15.625 - 7.0 - 0.5 = 8.1 ns for the path inside the block. The
stream has 3.3 ns on clk_core, leaving 8.333 - 3.3 - 0.25 = 4.78 ns, so
the stream outputs come straight from flops and dec_ready reaches its flops
through shallow logic. The scan ports have 10.0 ns on scan_clk in
shift mode, and the port budgets of capture mode are given in section 2.3.
Every input is driven by sg13g2_buf_4 and every output loads 10 fF. The
maximum fanout is 8.


7. Floorplan
============

7.1 Outline
-----------

The macros block Metal1 to Metal4 and have their pins on one long edge, so
each macro is placed only in R0 or MX with its pins facing a logic band.
Signals cross a macro only on Metal5 and only horizontally, so all
north-south traffic needs a gap between macros.

The core area is (macro area + standard-cell area) / 0.56, with an aspect
ratio of 1.4. With the planned 0.64 mm2 of standard cells this gives
(1.208 + 0.640) / 0.56 = 3.300 mm2, or 2,150 by 1,535 um. Until RTL freeze
the floorplan computed the outline from the synthesized area by the same
formula, rounded to the 0.48 um site and the 3.78 um row, with a margin of
about 10 um on every side.

At RTL freeze the outline was fixed at the figures of run full3, given in
this table. The floorplan now takes them as they stand, so a later fix
changes the utilization and not the die, and the floorplan check fails when
the die or the core differs from them. The die area is bounded in the limits
by a goal of 4,492,000 um2.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Fixed value
   * - Die
     - (0, 0) to (2,501.76, 1,795.50) um
   * - Core
     - (10.08, 11.34) to (2,491.68, 1,784.16) um, 2,481.60 x 1,772.82 um (1.40:1)
   * - Starting utilization
     - 55.99% with the RTL at freeze (1,255,311 um2 of cells, 1,207,988 um2 of macros)

7.2 Rows and bands
------------------

The macros form four rows with two logic bands between them, as this table
shows from north to south. R0 faces a macro's pins south and MX north.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Row or band
     - Height (um)
     - Contents
   * - Row N
     - 219.77
     - channel_ram0, fft_ram1, fft_ram2 from the west core edge, R0 (pins
       south), AHB pins in the opening at the east end
   * - Band B1
     - about 428
     - AFE capture and decimator at the west end, FFT and equalizer in the
       middle, demapper, AHB slave, bridge and register file at the east
       end, with the memory test sequencer beside the register file
   * - Row C1
     - 219.77
     - channel_ram1, channel_ram2, fft_ram0 from the west core edge, MX
       (pins north), east channel beyond
   * - Row C2
     - 191.34
     - deinterleave_ram0, deinterleave_ram1 from the west core edge, back
       to back with C1, R0 (pins south)
   * - Band B2
     - about 285
     - Packing registers, deinterleaver, Viterbi and RS decoders, stream
       output at the east end
   * - Row S
     - 191.34
     - deinterleave_ram2 at the west core edge and survivor_ram at the east
       core edge, MX (pins north), test pins in the gap between them

The rows take 219.77 + 219.77 + 191.34 + 191.34 = 822.22 um of the
1,535 um height, which leaves 712.78 um for the bands. The 40 um halo on the
pin side of each facing row takes 80 um from each band. Band B1 holds about
60% of the logic, so it gets 60% of the band height, 428 um, and B2 gets
285 um, rounded to whole rows. B1 also reaches into the AHB opening and the
east channel beside C1 (about 0.08 mm2), and B2 into the free ends of rows
C2 and S (about 0.22 mm2). With 0.384 mm2 of cells in B1 and 0.256 mm2 in
B2, the free area of B1 is 348 um x 2,150 um + 0.08 mm2 = 0.83 mm2, at 46%
cell density, and that of B2 is 205 um x 2,150 um + 0.22 mm2 = 0.66 mm2, at
39%.

7.3 Widths and the east channel
-------------------------------

The row widths, with 20 um between macros in a row, are given in this
table for the planned core width of 2,150 um.

.. list-table::
   :header-rows: 1
   :widths: 12 48 20 20

   * - Row
     - Macros and gaps
     - Width (um)
     - East of the row (um)
   * - N
     - 596.48 + 2 x 685.49 + 2 x 20
     - 2,007.46
     - 142.54 (AHB opening)
   * - C1
     - 2 x 596.48 + 685.49 + 2 x 20
     - 1,918.45
     - 231.55 (east channel)
   * - C2
     - 2 x 784.48 + 20
     - 1,588.96
     - 561.04
   * - S
     - 784.48 + 784.48, split
     - 1,568.96
     - 581.04 (gap between the two)

Row C1 starts at the west core edge and the east channel beside it carries
all traffic between the bands: the demapper's soft values (about 20
signals), configuration and status between the register file and band B2
(about 80), and the clk_core trunk and resets. A 130 um channel offers about
270 tracks on each of Metal2 and Metal4 at 0.48 um pitch, several times what
these signals need. The channel must be at least 130 um, so the row plan
holds for a core at least 1,918.45 + 130 = 2,048.45 um wide, taken as 2,060
um to leave room for rounding and the pin keep-out at the east edge. At
1.4:1 that core is 2,060 by 1,471 um, 3.031 mm2, which at 56% holds 1.697
mm2, so the first synthesis must give at least about 0.49 mm2 of standard
cells. Below that, the rows are split again.

The 20 um gaps inside a row carry soft placement blockages and only
north-south wiring between the bands. Hard halos of 40 um lie on the pin
side of every macro.

7.4 Pins
--------

The 93 AHB pins sit in the 142.5 um opening at the east end of row N, on
Metal2 at 1.5 um pitch on average. The six AFE pins sit on the west edge at
the middle of band B1, with afe_clk among the data lanes. clk_core,
rst_core_n and scan_clk sit on the east edge at the mouth of the channel.
The 42 stream pins sit on the east edge beside band B2 and row C2. The 18
test pins sit on the south edge in the gap of row S. Horizontal pins use
Metal3 and vertical pins Metal2.


8. Power Grid
=============

The grid uses Metal1 rails along the standard-cell rows, horizontal Metal5
straps, and vertical TopMetal1 straps. The TopMetal1 straps are the block's
VDD and VSS pins, and the chip connects to them from above. TopMetal2 stays
empty. Metal5 straps run across the macros and cross each macro's upright
Metal4 supply pins (VDD!, VDDARRAY! and VSS!), where they connect by vias.
VDDARRAY! joins VDD. The Metal1 rails connect to the TopMetal1 straps by
via stacks where they cross.

Static IR drop is at most 3% per rail, measured from the TopMetal1 pins
with the sustained workload's activity. This is the block's share of the
chip's drop, and the chip's own grid above TopMetal1 is budgeted by the
chip. Strap widths and pitches are set in the power grid script and
recorded in runs/ with the measured drop.


9. Clock Trees
==============

9.1 clk_core
------------

clk_core enters on the east edge at the mouth of the channel between the
bands. A hand-placed trunk of strong buffers, about 400 um apart, runs up
and down the channel to the middle of each band and then west along it, and
feeds local trees of fanout 8. The longest trunk, to the west end of B2, is
about 450 um along the channel plus 2,100 um along the band. The slow-corner
insertion budget is given in this table.

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Stage
     - Delay (ns)
   * - Root multiplexer
     - 0.27
   * - Trunk, six to seven segments of 400 um
     - 1.2 to 1.3
   * - Clock gate
     - 0.24
   * - Three fanout-8 levels
     - 0.65
   * - Total, against 3.0 ns
     - 2.36 to 2.46

The tree drives every register and the 13 macro clock pins. Gated branches
are balanced with free ones, and the maximum fanout is 8. Skew must stay
within 0.6 ns. Skew and insertion delay, macro pins included, are measured
by the project's own script, because sign-off counts only registers.

9.2 afe_clk and hclk
--------------------

afe_clk drives a small tree at the west end of band B1 for the capture
flops and the FIFO write sides, with skew at most 0.5 ns. The lane matching
of section 6.2 is measured against this tree's insertion delay. hclk drives
the AHB slave, the hclk side of the bridge and the irq synchronizer at the
east end of B1.

9.3 Clock and hold margin (release 1.3)
---------------------------------------

Release 1.2 met every target, but its clk_core skew at the slow corner was
0.575 ns against 0.6 ns, its latest register arrived at 2.827 ns against
3.0 ns, and its worst hold at sign-off, +0.024 ns at the fast corner, lay
18 ps below the flow's own reading of the same path. Release 1.3 recovers
margin on both, with the RTL, the constraints, the ports, the pin places,
the outline, the macro places and every other target unchanged. Its
targets are given in this table. Skew and insertion are those of the
project's clock report on the routed and extracted layout (late arrivals
at every register and memory clock pin of clk_core, with the 5% derate);
the limits of 0.6 and 3.0 ns stay as they are.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release 1.2
     - Release 1.3
   * - clk_core skew, slow
     - 0.575 ns
     - at most 0.45 ns
   * - clk_core skew, fast
     - 0.236 ns
     - at most 0.25 ns
   * - clk_core insertion, slow
     - 2.252 to 2.827 ns
     - latest at most 2.70 ns
   * - Hold slack at sign-off, every mode, fast
     - +0.024 ns
     - at least +0.030 ns
   * - Flow against sign-off, worst hold endpoints at fast
     - 18 ps apart
     - within 10 ps
   * - Setup slack, func, slow
     - +0.514 ns
     - at least +0.40 ns
   * - afe_clk and hclk test-mode arrivals against the clk_core mean
     - met
     - met at both corners, the feed trims set again
   * - AFE lanes against afe_clk
     - inside budget
     - inside budget at both corners, each lane beside release 1.2
   * - Power, workload, typical
     - 81.8 mW
     - at most 82.6 mW

The layout reaches them as follows.

- The trunk, tap and scan feed nets are routed ahead of the signal nets
  under their rule of double width and spacing, and the clock stage
  estimates them with the R and C per unit length of a routed, extracted
  trunk segment under that rule. Leaf nets keep the standard wire model.
- Each tap is balanced by its latest and earliest sink, from the late
  side. No memory clock pin is made later than in release 1.2 by more than
  its read slack above +0.40 ns allows.
- A trim stage on the routed and extracted layout trims the latest leaves
  by buffer size before the post-route hold repair, and takes back any
  trim that would take a scan connection below +0.030 ns of hold at fast.
  The test-mode feed trims are set again ahead of hold repair.
- Hold is repaired and timed on parasitics extracted for each corner as
  sign-off extracts them, with a margin of 0.040 ns and 0.1 ns at memory
  inputs.
- The afe_clk and hclk trees and the lane delay cells are built as in
  release 1.2, and the lane and afe_clk nets are routed with the clock
  nets, ahead of the signal nets.


10. Test
========

10.1 Scan
---------

Every flop is a scan flop, in 8 chains of balanced length driven by
scan_clk through the three root multiplexers. Chain 0 starts with every
afe_clk flop and chain 1 with every hclk flop, and each is completed with
clk_core flops behind a lockup latch. Chains 2 to 7 hold clk_core flops
only, and all 8 chains are within one flop of the same length. No chain
crosses a domain except through a lockup latch, which is transparent while
scan_clk is low and so holds the last bit of the earlier segment for half a
period. Chain 0 also holds the four falling-edge lane capture flops, which
stand in two pairs between rising-edge flops. A bit crosses each pair in
one period instead of two, so chain 0 shifts in two cycles fewer than its
length. The tester takes each chain's shift count from the chain order that
the layout flow writes, and the Integration Notes list the counts. The
flops of the memory test are on the chains like every other functional
flop. The spare flops of section 10.3 are the only flops off the chains,
but for the one that release 1.4 uses as the idle flop (section 10.5).

Clock gates are sg13g2_slgcp_1 behind ``plrx_clock_gate``, with scan_en on
their test input, so that every gated register shifts. While scan_en is 1
the macro wrappers force the memory enables off, behind the memory test's
input multiplexer. Synchronizers, clock gates, clock multiplexers and SRAMs
are used only through their wrappers. scan_out is tied low in the RTL, and
the chains are stitched by location after the first global placement.

Scan reaches neither the memory arrays nor the nets from the wrappers to the
macros' functional input pins. Those are covered by the memory test.

10.2 Memory built-in self-test
------------------------------

The memory test runs a March test on every memory through the macros'
functional pins, at 120 MHz on each memory's functional clock. The macros'
own BIST ports stay tied off, so BIST_EN never switches. The test therefore
covers the nets from the wrapper to every functional input pin, the
macro's input multiplexer and the read data up to the read register, which
neither scan nor a test through the BIST ports observes.

The sequencer ``plrx_mbist`` (instance ``u_mbist``) sits on clk_core in
band B1 beside the register file. Each memory wrapper holds a
collar, ``plrx_mbist_collar`` (instance ``collar``). The sequencer sends
every collar the same operation on 17 wires, from flops with no logic
behind them, and one select and one invert level per memory. Each collar
generates the write data, drives its macro through a multiplexer between
the datapath's last logic and the macro's input pins, compares the word in
the wrapper's read register with the expected one and returns one mismatch
bit per port. The read path from the macro to its register gains no logic.

The operation word is given in this table.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Field
     - Bits
     - Meaning
   * - valid
     - 1
     - An operation in this cycle
   * - write
     - 1
     - 1 for a write, 0 for a read
   * - port_b
     - 1
     - 0 for port A of every memory, 1 for port B of the two-port memories
   * - address
     - 9
     - Word address. A memory of 256 words takes part only while bit 8 is 0.
   * - data
     - 2
     - Pattern: 0 all zeros, 1 all ones, 2 even bits set (0x...5555), 3 odd
       bits set (0x...AAAA)
   * - checkerboard
     - 1
     - Invert the pattern at odd addresses
   * - mask
     - 2
     - Bits written: 0 or 3 every bit, 1 the even bits, 2 the odd bits

The word written, and the word expected from a read, is the pattern
inverted when checkerboard and address bit 0 are both 1. In check mode the
collar of the chosen memory also inverts every expected word. While its
select flop is 1, a collar drives MEN, WEN, ADDR, DIN and BM of both ports
of its macro, and REN stays the inverse of WEN. During a read, DIN carries
the complement of the expected word, so that a WEN stuck at 1 writes a word
that the compare rejects. The port of a two-port memory that the operation
does not name gets MEN 0 and WEN 1 with the other port's address, data and
mask, so that a MEN stuck at 1 on it changes the word under test. While the
select flop is 0 the macro's pins carry the datapath's values unchanged.
scan_en forces MEN to 0 behind the multiplexer.

The memories are numbered as this table gives. The number m selects the
memory in MBIST_CTRL, and the port index p names a port in MBIST_STATUS and
MBIST_DIAG.

.. list-table::
   :header-rows: 1
   :widths: 14 30 18 38

   * - m
     - Memory
     - Words x bits
     - Port index
   * - 0 to 2
     - fft_ram0 to fft_ram2
     - 512 x 32
     - p = m for port A, p = 10 + m for port B
   * - 3 to 5
     - channel_ram0 to channel_ram2
     - 256 x 48
     - p = m
   * - 6 to 8
     - deinterleave_ram0 to deinterleave_ram2
     - 512 x 64
     - p = m
   * - 9
     - survivor_ram
     - 256 x 64
     - p = m

A test has a port A pass over every selected memory and then, if any
fft_ram is selected, a port B pass over the selected fft_rams. The two
ports of a two-port memory are never used in the same cycle. Each pass runs
the fourteen elements of the next table over the word addresses 0 to 511,
with no idle cycle between operations, addresses, elements or passes, except
the one idle operation of the port A pass described below.
"Up" is address 0 to 511 and "down" 511 to 0. In the checkerboard elements,
0 is pattern 2 and 1 is pattern 3, with checkerboard set, so neighbouring bits of
a word and the words of neighbouring addresses hold opposite values. In the solid elements, 0 is
pattern 0 and 1 is pattern 1.

.. list-table::
   :header-rows: 1
   :widths: 12 10 38 40

   * - Element
     - Order
     - Operations at each address
     - Background
   * - 0
     - up
     - write 0
     - checkerboard
   * - 1
     - up
     - read 0, write 1
     - checkerboard
   * - 2
     - up
     - read 1, write 0
     - checkerboard
   * - 3
     - down
     - read 0, write 1
     - checkerboard
   * - 4
     - down
     - read 1, write 0
     - checkerboard
   * - 5
     - up
     - read 0
     - checkerboard
   * - 6 to 11
     - as 0 to 5
     - as 0 to 5
     - solid
   * - 12
     - up
     - write all ones with mask 1, read pattern 2
     - solid
   * - 13
     - up
     - write pattern 3 with mask 2, read all ones
     - solid

Elements 0 to 5 and 6 to 11 are each a March C- test of 10 operations per
word. Element 11 leaves every word at 0. In element 12 the odd bits must
keep their 0 under a write of 1, and in element 13 the even bits must keep
their 1 under a write of 0, so every write-mask bit is seen both to block a
write and to pass one.

The port A pass holds one idle operation, in the cycle after the last
write of element 0 and before the first read of element 1. In it valid is
0, write is 1, data is pattern 3 with checkerboard set, the mask is every
bit and the address is 0, which is the word that element 1 writes at
address 0. Every collar then drives MEN 0, so a sound macro ignores the
cycle, while a macro whose MEN is stuck at 1 writes that word over the
background of address 0. Element 1's first read, of address 0, then fails
on that memory. The port B pass and the solid elements have no idle
operation. A flop of the sequencer marks the idle cycle, so that it is not
taken for the start of a test, and the sequencer resumes with element 1.
The flop is cleared by rst_core_n like the rest of the sequencer.

A pass takes 512 x (1 + 2 + 2 + 2 + 2 + 1) x 2 + 512 x (2 + 2) = 12,288
operations. The test's operation count L is 12,288 with no fft_ram
selected and 24,576 with one or more, and the idle operation is not
counted in L. Counted from the cycle in which the sequencer takes the
start (cycle 0), the test runs as this table gives.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Cycle
     - Event
   * - 1
     - busy rises, and the select and invert levels are loaded
   * - 2 + k
     - Operation k (0 to 511, element 0 of the port A pass) is on the
       macro's input pins
   * - 514
     - The idle operation is on the macro's input pins
   * - 3 + k
     - Operation k (512 to L - 1) is on the macro's input pins
   * - c + 2
     - The word read by the operation of cycle c is in the wrapper's read
       register and is compared
   * - c + 3
     - Its mismatch bit is 1 if the compare failed, and the sequencer takes
       it into the fail bits and MBIST_DIAG
   * - L + 5
     - Last cycle with busy 1
   * - L + 6
     - busy 0, done 1, pass and the fail bits final, INT_STATUS bit
       mbist_done set, collars back to the datapath one cycle later

A test therefore takes exactly L + 5 cycles: 12,293 cycles (102.4 us at
120 MHz) without an fft_ram and 24,581 cycles (204.8 us) with one. Each
fft_ram takes 24,576 operations, 12,288 a port, each deinterleave_ram
12,288 and each channel_ram and the survivor_ram 6,144. All selected
memories run together, so the whole test lasts as long as its longest
memory.

The test detects, on every port it covers, the faults in the first table
below and leaves out those in the second.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Detected
     - Element that detects it
   * - Stuck-at faults of every cell
     - Elements 1 to 5 and 7 to 11
   * - Transition faults, both directions
     - Elements 1 to 4 and 7 to 10
   * - Address decoder faults: a word not reached, a word reached from two
       addresses, an address reaching two words
     - March C- with both orders
   * - Unlinked inversion, idempotent and state coupling faults between
       words
     - March C-
   * - Coupling between neighbouring bits of one word
     - The checkerboard background, elements 0 to 5
   * - A write-mask pin stuck at either value, a mask decode fault
     - Elements 12 and 13
   * - A stuck or open functional input net (MEN, WEN, ADDR, DIN, BM)
       between the wrapper and the macro, or a read-data net up to the read
       register
     - As the cell fault that it causes. A MEN stuck at 1 on either port
       of any memory takes the idle operation's write, so element 1's first
       read of address 0 fails on port A of that memory, and MBIST_DIAG
       gives that port, element 1 and address 0.
   * - Port B path faults of a two-port memory
     - The port B pass

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Not detected
     - Reason
   * - Data retention faults
     - The test has no pause
   * - Read disturb beyond one read, neighbourhood pattern-sensitive
       faults
     - Outside March C-
   * - Faults that need both ports of a two-port memory at once
     - Each port is tested alone
   * - The macros' BIST ports, A_DLY and B_DLY
     - Tied off in function and in test
   * - Repair
     - The macros have no redundancy

Requests that meet a running test are decided in the register file, as the
Block Interface gives. A start is refused while any phase is armed or
running or any symbol or block is left in the datapath. That holds from the
time a symbol is handed to the FFT until the last word of its block has
been accepted on the stream, as the FFT, the equalizer, the demapper, the
deinterleaver's bank halves and the stream output report it. An arm or a
host array access is refused while the test runs. No functional access
therefore reaches a memory under test, and no block is changed by a test.
rst_core_n stops the test and clears its status. Memory contents are
undefined after a test, so the host writes the tone map and W of every tone
of a phase before it arms it again.

10.3 Spare cells
----------------

About one percent of the placed cells are spare cells for a later
metal-only change. They stand in clusters about 200 um apart over both
logic bands, each holding two-input NAND and NOR gates, inverters, buffers,
AND-OR (a21o) and OR-AND-invert (o21ai) gates, two-input multiplexers, an
XOR gate and a scan flop.
They are placed after global placement, after the scan chains are
stitched, with their inputs tied. The gates are dont_touch. The flops stay
off the scan chains and are left to the clock tree builder like any other
register. Their names start with ``spare_``, and ``scripts/spare_cells.tcl``
lists the name, cell and place of each from the final layout. The spare
cells are placed after the starting utilization is taken.

10.4 Scan capture
-----------------

A stuck-at pattern is shifted in with scan_en at 1, captured by one
scan_clk pulse with scan_en at 0, and shifted out while the next pattern is
shifted in. test_mode stays at 1, and rst_core_n, afe_rst_n and hresetn are
held at 1 from the first shift pulse to the last. In the capture cycle the
three trees act as one, and every path between the functional domains, an
asynchronous crossing in func, is a synchronous path on scan_clk. A flop
that misses setup or hold there loads a value that the pattern generator
did not predict, and a good part fails on the tester. The capture cycle is
therefore signed off as the mode capture of section 2.3.

scan_en falls 0 to 10.0 ns after the rising edge of the last shift pulse
and rises 0 to 10.0 ns after the capture edge, both counted from the mean
register arrival of scan_clk. The capture edge is the rising edge one
period after the last shift edge, and the Block Interface, section 12,
gives this timing at the pins. scan_en has therefore fallen by the falling
edge of the last shift pulse, 20 ns after its rising edge, so the four
falling-edge lane capture flops take their response at that edge, half a
period before the capture edge. They shift again from the falling edge of
the capture pulse.

In test mode scan_clk enters beside clk_core on the east edge and reaches
the afe_clk and hclk multiplexers over feeds of its own, so the test-mode
arrival of each tree differs from its functional insertion delay. The
targets of the capture mode are given in this table. A tree's arrival is
the mean over its registers, and both arrival targets apply at the slow and
the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Target
   * - hclk tree
     - Mean test-mode arrival within about 0.25 ns of the mean of the
       clk_core registers
   * - afe_clk tree
     - Mean test-mode arrival at the mean of the clk_core registers or up to
       about 0.25 ns before it, not after it. A lane flop clocked later than
       that mean loses hold against a lane input that changes at the mean
       with a minimum delay of 0, and no lane net may be buffered.
   * - Setup and hold
     - Met in capture mode at the slow and fast corners

The feeds from the scan_clk port to the afe_clk and hclk multiplexers carry
only the test clock, so a change there moves the test-mode arrival of a
whole tree and leaves func insertion, lane matching and func slack as they
are. A feed is made faster with stronger repeaters, or slower with a trim
delay at the multiplexer's scan_clk input. Hold failures left after that
are repaired in capture mode by the router on the routed design, as a
scripted stage, with no buffer on a lane net, a clock net, a reset net or a
scan path. Func timing, the crossing bounds and the lane report are timed
again after such a repair. Setup has the whole 40 ns period, so a setup
failure in capture is taken as a fault in the constraints, not in the
layout. Timed as built, the release 1.1 layout met both arrival targets at both
corners, so the feeds and trees of release 1.2 are those of release 1.1.
scan_en, which release 1.1 held in every mode, now has a port buffer like
every other switching port, and the ECO stage times capture beside func and
shift on the extracted parasitics.

Only stuck-at patterns with one capture pulse at 25 MHz are supported. A
transition test at speed needs on-chip clock control, which the block does
not have. The memories are not scanned, so the read registers at their
outputs capture values that the pattern generator cannot predict, and the
48 spare flops are off the chains. The Integration Notes list both for the
pattern generator, with the capture procedure and the shift counts.

10.5 Metal-only change (release 1.4)
------------------------------------

Release 1.4 adds the idle operation of section 10.2 as a metal-only change
on the routed release 1.3 layout. The cells, their places, the fill, the
clock tree, the pins and the outline stay those of release 1.3, as do
TopMetal1 and TopVia1, which carry the grid. Spare cells of section 10.3
are connected and only Metal1 to Metal5 and the vias between them change.
The release 1.3 sources are kept as they are, so that make still builds the
release 1.3 database, and the RTL and testbench changes are patches in
``eco/`` that make applies to a copy. Its targets are given in this table,
beside every target of release 1.3 (section 9.3), which stays in force.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Figure
     - Release 1.3
     - Release 1.4
   * - MEN stuck at 1 on each deinterleave_ram
     - not detected
     - detected, with the port, element 1 and address 0 in MBIST_DIAG
   * - Memory test length, MBIST_CYCLES
     - 24,580 and 12,292 cycles
     - 24,581 and 12,293 cycles
   * - Cells added, removed, moved or resized, fill included
     - not applicable
     - none
   * - Layers changed
     - not applicable
     - Metal1 to Metal5 and their vias only
   * - clk_core arrival at every sink, both corners
     - release 1.3
     - within 2 ps of release 1.3
   * - AFE lanes, both corners
     - inside budget
     - each lane within 2 ps of release 1.3
   * - Nets routed again
     - not applicable
     - only the nets whose pins changed
   * - Scan
     - 8 chains, 11,690 flops
     - the idle flop on a chain, which grows by one bit, and both new scan
       connections at least +0.030 ns of hold at fast in shift and capture

The change needs one flop and twelve gates, all from the two spare
clusters nearest to the sequencer, because the nets from the sequencer's
small drivers to a cluster further away break the slew limit. The idle
start decode, with a copy of the NOR that gives the next element[0], and
the gates on the element[0] and data[0] inputs sit in the cluster west of
the sequencer, whose routes from it cross no clock spine, and the rest in
the other. A spare is used only where no Metal2
wire of another net crosses a pin that it needs, since the router then
has no via onto that pin. The idle flop is the spare flop of the nearest
cluster whose pins are clear in the same sense. It joins a scan chain
between two flops that are adjacent on the chain and on its own clock
leaf, so that neither new scan connection gains skew. It takes its reset
and scan enable from the leaf nets of the sequencer's reset tree and of
the scan enable tree that its pin lengthens least and that run beside no
clock wire, because a leaf routed again takes its coupling to a clock
wire with it. Its chain grows by one bit, and the Integration Notes give
the new chain length.

The nets whose pins changed lose their wires and are routed again in a
session in which every other net is held as fixed special wiring, so that
the router cannot move a neighbour, a clock net among them. In that
session every clock wire on Metal2 to Metal5 is kept two tracks clear, and
the clock wires of up to 150 um may not be crossed on the layers beside
them, so that no new wire adds its coupling to a clock net. Only the wires
of the changed nets are taken into the layout. The used spares are listed
with the layout, and the scan check, the capture procedure and the spare
cell list take the used flop as a chain flop from that list.


10.6 Layout of release 1.5
--------------------------

The release 1.5 patches (section 12) add registers and ports to the
decimator, FFT, equalizer, demapper, deinterleaver and AHB bridge, which
the spare cells of section 10.3 cannot take, so release 1.5 is laid out
anew. Synthesis reads the patched copy, and the flow's stages, the fixed
outline (section 7.1), the floorplan, the grid and the clock structure are
those of release 1.3. Every target of section 9.3 stays in force, and the
spare cells are placed again for a later metal-only change.

11. Sign-off
============

The sign-off configuration ``signoff/plrx.toml`` includes the locked limits
``signoff/plrx.limits.toml`` and defines the modes func, shift and capture
with their constraint files. The limits give scan_clk in shift mode only,
so the configuration adds its clock entry and the port budgets of capture
mode. These add checks and relax none. The sign-off command checks the
testbench, coverage and mutants, equivalence, crossings, timing in the
three modes at both corners, electrical rules, the layout, the power grid
and IR drop, DRC and LVS. The setup and hold target of capture mode is held
by this check.

The project's own scripts cover what the command does not measure. They are
listed in this table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Script
     - Checks
   * - Scan shift simulation
     - A pattern shifted through every chain of the netlist, with test_mode
       and scan_en at 1 and rst_core_n, afe_rst_n and hresetn held at 1,
       arrives intact at its scan_out. No capture cycle is simulated.
   * - Four-state check
     - A short four-state simulation of the netlist in which no control
       output is unknown after reset
   * - Lane report
     - For each AFE lane, data and clock arrivals at the capture flops and
       setup and hold slack on both edges at both corners
   * - Utilization
     - Starting utilization of the placed design is 56%
   * - Skew and insertion
     - Skew and insertion delay per clock, macro clock pins included
   * - Capture report
     - The test-mode arrival targets of section 10.4 for the hclk and
       afe_clk trees at both corners. It also records capture setup and
       hold slack by class of path, which sign-off judges.
   * - Floorplan and scan targets
     - The fixed outline, utilization, halos and keep-outs, pin sides, macro
       orientation and pin facing, routing layers Metal1 to Metal5, and the
       chains once stitched

The block is flat, so no timing across levels is needed. The specification
and the reference model come before the RTL, and the self-checking
top-level testbench is written from this specification and the Block
Interface by a developer other than the RTL's author.

12. RTL Freeze
==============

The RTL was frozen at commit c2cf551, the design signed off by run full3,
and the outline was fixed with it (section 7.1). From then on a change to
rtl/ is made only for a reason given by a report, a review or a failing
test, and its commit names that reason.
The changes made since freeze are listed in this table.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Commit
     - Change and reason
   * - 213eb35
     - The deinterleaver ends a frame when the blocks taken reach or pass
       frame_blocks, not only when they equal it. The testbench run
       test=frame_end, which lowers frame_blocks mid-frame, failed because
       the frame ran on until the block count wrapped.
   * - f7f0ef5
     - The AHB bridge completes a four-phase handshake that hresetn meets,
       instead of dropping the request level, and answers the slave only
       for a request launched since hresetn. The testbench run
       test=reset_ahb, with clk_core at 30 MHz and hclk at 64 MHz, lost the
       first write after hresetn and returned a stale read.
   * - e4e77af
     - The sample FIFO takes a word only when both sides have been out of
       reset for the eleven cycles of capture latency. The testbench run
       test=reset_core, with rst_core_n released in period 9 of a word,
       received the word framed 18 ns after the release, before the
       synchronized copy of the core reset had released the write side.
   * - b12fb8f
     - Release 1.1 adds the memory test of section 10.2: the sequencer
       plrx_mbist, a collar with an input multiplexer in every memory
       wrapper, the registers MBIST_CTRL, MBIST_STATUS, MBIST_DIAG and
       MBIST_CYCLES, and the refusals of a start, an arm and a channel
       array access that could meet a test. The reason is the hand-off of
       release 1.0: the memories could not be tested on a tester, since
       their BIST ports were tied off and scan reached neither the arrays
       nor the macros' functional input pins.
   * - ce0fa90
     - The collar drives the complement of the expected word on DIN during
       a read, and the idle port of a two-port memory gets WEN 1. The unit
       bench cases of a WEN stuck at 1 on every kind of memory and of a MEN
       stuck at 1 on either port of an fft_ram failed, because those
       faults left every compared read correct.
   * - None (release 1.2)
     - Release 1.2 makes scan capture the third sign-off mode (sections
       2.3 and 10.4) with no change to rtl/. The reason is the hand-off of
       release 1.1: it was signed off in func and shift only, so no run had
       timed the capture cycles of a stuck-at test, and the hand-off left
       them to the chip, which sees only the block's boundary.

   * - None (release 1.3)
     - Release 1.3 recovers clock skew, insertion and hold margin (section
       9.3) with no change to rtl/. The reason is the figures of release
       1.2: its skew, insertion and hold met their limits with little
       room, and a later change that routed the clock trunk again could
       take the block over one of them.
   * - None in rtl/ (release 1.4)
     - Release 1.4 adds the idle operation of the memory test (sections
       10.2 and 10.5) as the patch ``eco/rtl.patch`` to a copy of rtl/,
       made as a metal-only change. The reason is the hand-off of release
       1.3: its memory test left a MEN stuck at 1 on a deinterleave_ram
       undetected, which the unit bench kept as a listed miss.
   * - None in rtl/ (release 1.5)
     - The decimator hands on no symbol in the period that ends a frame, a
       stopped phase reads running until every half that it handed on has
       been released, and the equalizer releases a half with the
       write-back of its last tone (sections 4.2, 4.4 and 4.5). This is the
       patch ``eco/rtl_frame_end.patch`` to a copy of rtl/, applied after
       ``eco/rtl.patch``. The reason is a fault of release 1.4 seen at the
       block's ports in simulation: the last symbol of a frame was
       transformed and swept after the phase read idle, and its write-back
       overwrote W that the host wrote then.
   * - None in rtl/ (release 1.5)
     - A memory test start is also refused while a symbol or block is left
       in the datapath (section 10.2). This is the patch
       ``eco/rtl_mbist_start.patch``, applied next. The reason is a fault
       of release 1.4 seen at the block's ports in simulation: a start was
       taken while decoded blocks were still in flight, and those blocks
       left corrupted, some with dec_error 0.
   * - None in rtl/ (release 1.5)
     - The FFT scales by 1/2 in its first, third and fifth stages only, so
       it gives the DFT divided by 8, and the equalizer saturates Z from
       the full width of the product (sections 4.3 and 4.4). This is the
       patch ``eco/rtl_gain_range.patch``, applied next. The reason is a
       fault of release 1.4 seen at the block's ports in simulation: a
       clean full-scale frame received at AFE gain codes 4 to 7 was not
       decoded, because no W within Q6.14 brought its FFT output to the
       unit circle.
   * - None in rtl/ (release 1.5)
     - The AHB bridge raises the request level one hclk cycle after a
       launch, from a flag that hresetn clears, and keeps no handshake
       state besides the request level (section 2.2). This is the patch
       ``eco/rtl_bus_reset.patch``, applied last. The reason is a fault of
       release 1.4 seen in a simulation of the slave and the bridge: an
       hresetn assertion at a launch edge could split the launch among the
       flops that hresetn does not clear, so that the core repeated the
       previous write and the bus hung until rst_core_n, or wrote an
       address and a value of neither transfer.
