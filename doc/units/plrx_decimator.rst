..
   ===========================================================================
   plrx_decimator.rst
   Decimator unit notes
   ===========================================================================

===============
Decimator Notes
===============

1. Design
=========

plrx_decimator takes the AFE words of the three phases from their sample
FIFOs, compensates the gain code, mixes by exp(-j pi n / 4), filters with a
65-tap linear-phase low-pass FIR, keeps every fourth output and saturates I
and Q to 16 bits. One filter engine with two multipliers (I and Q) is
shared by the phases and spends 33 cycles on each output sample, 99 of
every 100 cycles with all phases active. The outputs of a running phase are
framed into symbols and written into the phase's filling half of its
fft_ram at bit-reversed addresses. The unit also keeps track of the halves
and tells the equalizer when a refill is near.

The ports are those of rtl/plrx.sv. Their use is summarized in this table.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Port
     - Dir
     - Use
   * - scan_en
     - in
     - Scan shift enable, opens the history clock gates
   * - fifo_empty, fifo_data, fifo_read
     - in, in, out
     - Show-ahead FIFO of each phase. fifo_read pops one word, only while
       the FIFO is not empty
   * - cfg_phase_enable, cfg_arm
     - in
     - Phase enable (level) and arm (pulse)
   * - cfg_start_offset, cfg_prefix_length
     - in
     - Frame timing of each phase, in decimated samples
   * - frame_done
     - in
     - Pulse from the deinterleaver: the frame's last block was taken
   * - phase_armed, phase_running
     - out
     - Phase state, registered. phase_running is also 1 while a symbol
       that the phase handed over is not released
   * - deadline_miss
     - out
     - Pulse: a refill began in a half that was not released
   * - sample_write, sample_phase, sample_address, sample_data
     - out
     - FFT RAM write: address {half, bitrev8(n)}, data {I, Q}
   * - symbol_valid, symbol_phase, symbol_half, symbol_kind
     - out
     - Pulse in the cycle after the 256th write of a symbol
   * - symbol_urgent
     - out
     - Level per phase: the next refill is near and its half is not free
   * - half_release
     - in
     - Pulse per phase from the equalizer: the older occupied half is free

2. Word Intake
==============

A word is taken from a FIFO in any cycle in which it is not empty, unless
the phase already holds four words for its next output. Words are taken
whether the phase is enabled or not, so that no FIFO fills. n counts the
words of a phase from 0, the first word taken after reset, and output m is
computed when word 4m + 3 has been taken.

The gain code g is limited to 7 (codes 8 to 15 count as 7), and the
compensated value x = sample * 2^(7-g) is stored as

    h = floor(x / 32) = floor(sample * 2^(2-g)),

an 18-bit two's complement value, into the phase's history of the last 65
values. The five bits dropped lie below 1/4 of an output LSB.

After reset every history is filled with zeros in the first 65 cycles,
before the first word is taken, so the history holds h = 0 for n < 0 and no
output depends on a flop without reset.

3. Mixer and Filter
===================

The mixer multiplies by exp(-j pi n / 4). For odd n both parts carry a
factor 1/sqrt(2), which is taken into the coefficients, so that the mixer
itself only negates or zeroes. The mixer factors (cr, ci), applied as
h * cr to I and h * ci to Q, are given in this table.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 10 10 10 10 10 10

   * - n mod 8
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - cr
     - +1
     - +1
     - 0
     - -1
     - -1
     - -1
     - 0
     - +1
   * - ci
     - 0
     - -1
     - -1
     - -1
     - 0
     - +1
     - +1
     - +1

The filter is a 65-tap symmetric FIR, designed by weighted least squares
(stopband weight 10) for a passband to 470 kHz and a stopband from 730 kHz
at fs = 4.8 MSPS, normalized to a gain of 1 at DC. Its effective
coefficients after quantization give a passband ripple of -0.072 dB to
+0.021 dB and at least 59.7 dB of stopband attenuation. The stored
coefficients C[t] (t = 0 to 32) are signed 15-bit integers at a scale of
2^16. Tap t weights history samples n_m - t and n_m - 64 + t, where
n_m = 4m + 3 is the newest word of output m. n_m is odd, so the samples of
even taps have odd n and their coefficient already holds the factor
1/sqrt(2) (C[t] = round(2^16 h[t] / sqrt(2))). The coefficients are listed
in this table.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Tap t
     - Partner 64 - t
     - C[t]
     - Holds 1/sqrt(2)
   * - 0
     - 64
     - -6
     - yes
   * - 1
     - 63
     - -17
     - no
   * - 2
     - 62
     - -11
     - yes
   * - 3
     - 61
     - 6
     - no
   * - 4
     - 60
     - 31
     - yes
   * - 5
     - 59
     - 79
     - no
   * - 6
     - 58
     - 56
     - yes
   * - 7
     - 57
     - 20
     - no
   * - 8
     - 56
     - -63
     - yes
   * - 9
     - 55
     - -192
     - no
   * - 10
     - 54
     - -148
     - yes
   * - 11
     - 53
     - -88
     - no
   * - 12
     - 52
     - 105
     - yes
   * - 13
     - 51
     - 381
     - no
   * - 14
     - 50
     - 316
     - yes
   * - 15
     - 49
     - 233
     - no
   * - 16
     - 48
     - -154
     - yes
   * - 17
     - 47
     - -683
     - no
   * - 18
     - 46
     - -605
     - yes
   * - 19
     - 45
     - -515
     - no
   * - 20
     - 44
     - 203
     - yes
   * - 21
     - 43
     - 1173
     - no
   * - 22
     - 42
     - 1120
     - yes
   * - 23
     - 41
     - 1077
     - no
   * - 24
     - 40
     - -245
     - yes
   * - 25
     - 39
     - -2097
     - no
   * - 26
     - 38
     - -2229
     - yes
   * - 27
     - 37
     - -2489
     - no
   * - 28
     - 36
     - 273
     - yes
   * - 29
     - 35
     - 5075
     - no
   * - 30
     - 34
     - 7293
     - yes
   * - 31
     - 33
     - 14422
     - no
   * - 32
     - --
     - 11297
     - yes

Output m of a phase is computed exactly as

    pre_r(t) = cr(n_m - t) h[n_m - t] + cr(n_m - 64 + t) h[n_m - 64 + t]  (t = 0 to 31)

    pre_r(32) = cr(n_m - 32) h[n_m - 32]

    S_r = sum over t = 0 to 32 of pre_r(t) C[t]

    I = sat16(floor((S_r + 2^17) / 2^18))

and likewise for Q with ci. sat16 limits to -32,768 and +32,767. The
partial sums need at most 35 bits and are kept in 36, modulo 2^36.

The output scale follows from the two shifts. With an effective DC gain of
1, I + jQ = filter(x e^(-j pi n / 4)) / 128. A full-scale sine
(amplitude 32,767) at gain 0 becomes a complex tone of amplitude
32,767 * 128 / 2 after the mixer, because the other half of its power goes
to the image that the filter removes, and so leaves the filter at about
16,384, half of 16-bit full scale. At gain g the same AFE sample gives
2^-g of that. The bench measures 16,230 for a tone 100 kHz above fs/8,
which includes the passband ripple at that frequency.

4. Schedule and Pipeline
========================

A phase is ready when it holds four new words. A round-robin scheduler,
starting from the phase after the last one served, gives the engine to a
ready phase as soon as the previous job has issued its last tap, so jobs
follow one another without a gap. A job issues taps t = 0 to 32 in 33
consecutive cycles. The phase's history does not take words during its
job, and its new words wait in the FIFO. A phase that is neither enabled
nor armed nor running skips its job. Its history and word count still
advance, so the mixer phase and the output numbering stay continuous.

During a job the history of the phase turns as two rings, so that the two
operands of tap t always sit at history entries 0 and 64. Entries 0 to 32
turn against the load direction (33 steps per job), entries 33 to 64 turn
with it (32 steps), and both rings are back in order when the job ends.
This replaces two 99-input operand multiplexers.

Each ring of each phase is clocked through its own plrx_clock_gate, six
gates in all, with scan_en on the test input. The front ring's gate is
enabled while the phase loads a word or turns, the back ring's while it
loads or turns except at tap 32. A held ring therefore has no hold
multiplexer. The back ring loads and turns in the same direction, so only
its entry 33 selects between entry 32 and entry 64, and the front ring
keeps a two-way multiplexer for its direction. With three phases active a
ring is clocked in about 37 of every 100 cycles.

The arithmetic is arranged so that no stage holds more than one short
carry chain. The pre-add forms a + b, a - b, a, b or 0 with a carry-in and
never negates, and the common sign of the two mixer factors is applied by
inverting the multiplier's digits. The coefficient is recoded into eight
radix-4 Booth digits at its look-up. The eight partial products and a row
of their negation corrections are reduced to a sum and a carry row by
carry-save adders, and the accumulator keeps carry-save form as well.
Tap 0 loads the rounding constant 2^17 into the accumulator, so the output
only drops the low 18 bits. The carry out of those bits and the kept bits
with and without that carry are formed in one stage, and the next stage
selects and saturates.

The pipeline stages are listed in this table. Cycle 0 is the issue of a tap.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Stage
   * - 0
     - Issue: operands from history entries 0 and 64 of the job's phase,
       mixer controls from (n_m - t) mod 8 and (n_m + t) mod 8
   * - 1
     - Pre-add (20 bits) and sign, Booth digits of C[t]
   * - 2
     - Partial products reduced to sum and carry rows (36 bits), I and Q
   * - 3
     - Carry-save accumulate, started from 2^17 by tap 0
   * - 4
     - Carry out of bits 17 to 0, bits 35 to 18 with and without it
   * - 5
     - Select and saturate after tap 32
   * - 6
     - Framing decision for the output
   * - 7
     - sample_write with address and data at the ports
   * - 8
     - symbol_valid after the 256th write

sample_write of output m is seen seven cycles after the issue of its last tap and 39 cycles
after the issue of its first tap, as before the carry-save arithmetic. With
three phases active, an output waits at most two other jobs, so the outputs
of one phase are 100 cycles apart on average with a jitter below 70 cycles.

5. Symbol Framing
=================

Each phase counts the discards left in its period and the index of its
next write, each with a registered zero flag, and the start offset with
its own zero flag, so the decision for an output compares no wide value.

Each phase is idle, armed or running. The rules are these:

- cfg_arm moves an idle phase with cfg_phase_enable = 1 and no pending
  symbol (section 6) to armed and loads cfg_start_offset. An arm in any
  other state is ignored.
- An armed phase discards cfg_start_offset outputs. The next output is
  position 0 of the first symbol period, and the phase is running from then
  on. Clearing cfg_phase_enable while armed returns the phase to idle.
- A symbol period has 256 + skip positions, where skip =
  cfg_prefix_length - 8 is taken at position 0 of every period (a value
  below 8 counts as 8). Positions below skip are discarded. Position
  skip + n writes sample n to {half, bitrev8(n)}. skip follows
  cfg_prefix_length one cycle later, through a register.
- After sample 255, symbol_valid pulses with the half and the kind, the
  half toggles and the next period starts. The kinds of a frame are 0, 1,
  2, then 3 for every further symbol.
- frame_done while running ends the frame at the end of the current symbol
  period. That period's samples are written, but it gives no symbol_valid
  and the half does not toggle, so the next frame fills the same half.
  Clearing cfg_phase_enable while running
  does not end the frame. The filling half is not reset by an arm, so a
  frame starts in the half after the last one written.

6. Halves, Deadline and Urgency
===============================

pending counts the symbols of a phase handed over by symbol_valid and not
yet released by half_release (0 to 3, saturating). Because the halves
alternate, the half that the next symbol fills is free while pending is
below 2. If the first sample of a symbol is written while pending is 2 or
more, deadline_miss pulses with that write. The write is done anyway and
the count stays consistent, because the equalizer still releases the
overwritten symbol.

symbol_urgent of a phase is 1 while the first sample of the next refill is
at most 10 outputs away, counting that sample, and the half it fills still
holds a pending symbol. The distance is computed from the start offset
while armed, from skip and the position before a symbol's first write, and
from the rest of the current symbol and the next skip while a symbol is
being written (the refill then goes to the other half, which is not free
while pending is 1 or more). Ten outputs instead of the eight of the
specification leave at least 900 cycles after the output jitter, more than
the 768-cycle sweep and its read pipeline. The bench measured a shortest
lead of 999 cycles.

7. Reset and Storage without Reset
==================================

Every control register is reset by rst_n. The 65 x 18-bit histories of the
three phases, the operand, pre-add, digit, product, accumulator, resolve
and output data registers have no reset. The histories are zero-filled after reset, and the pipeline data
registers are written before the valid bits that go with them are set.

8. Verification
===============

tb/unit/plrx_decimator_tb.sv models the three FIFOs with a word every 25
cycles per phase (offsets of 0, 8 and 17 cycles) and the equalizer's half
releases. It contains a reference of the arithmetic of section 3, written
separately from the RTL, and checks every FFT RAM write of the three phases
against it bit for bit, together with the address, the half, symbol_valid
and the symbol kind. The checks and results are listed in this table.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Check
     - Result
   * - Every write of phases 0, 1, 2 (prefix 8, 30, 12; offsets 0, 5, 93)
       against the reference, 4,493 writes, 15 symbols handed on
     - Bit-exact
   * - Full-scale passband tone at gain 0 (fs/8 + 100 kHz)
     - Peak 16,230 (about half of full scale)
   * - Full-scale tone that mixes to +800 kHz (stopband)
     - Peak 5
   * - Random words with random gain codes 0 to 15
     - Bit-exact
   * - An input pattern that drives I past full scale
     - Saturated output matches the reference
   * - frame_done during symbol 3 of phase 0
     - The period's 256 samples are written and no symbol_valid follows
       (3 symbols handed on), the phase stops, no write while idle
   * - Arm while running, enable cleared while armed, re-arm
     - Ignored, back to idle, samples found again in sequence
   * - Phase 2 never released
     - deadline_miss at every refill from the third symbol (4 of 4)
   * - Phase 1 released 200 cycles after symbol_urgent
     - No deadline miss, shortest urgency lead 999 cycles
   * - Phase 0 released promptly
     - symbol_urgent never set
   * - FIFO fill
     - At most 3 words

The results are those of the four-state simulator (seed 1), with the
behavioural clock gate model of tb/unit/cells_model.sv. With coefficient
5 changed by one LSB (79 to 80) the bench fails on the first affected
output, sample 5 of phase 0. scan_en is held at 0, so scan shift through the history clock
gates is not simulated.

Not tested in the unit bench: a reset of the decimator during traffic,
cfg_prefix_length changed during a frame, and the FIFO running at a rate
above nominal.

9. Size and Timing
==================

The unit was synthesized alone with the project's synthesis at the slow
corner (1.08 V, 125 C), with clk_core at 8.333 ns on clk, 0.25 ns of
setup uncertainty and a 5% late derate. The results before and after the
carry-save arithmetic, the framing counters and the history clock gates
are given in this table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - Worst setup slack
     - -1.28 ns
     - +0.99 ns
   * - Cells
     - 19,838
     - 14,474
   * - Registers
     - 4,142
     - 4,321
   * - Clock gates
     - 0
     - 6
   * - Area
     - 346,953 um2
     - 306,328 um2

Before, the multiplier, the 36-bit accumulator and the framing comparisons
each missed by more than 1 ns. After, the worst path is the pre-add of Q.
The unit's synthesis leaves the load signal of each history (about 600
loads) without buffers, so its estimate of the layout ranks that net
first. Its buffering is left to placement.
