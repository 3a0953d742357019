..
   ===========================================================================
   plrx_viterbi.rst
   Viterbi decoder unit notes
   ===========================================================================

=====================
Viterbi Decoder Notes
=====================

1. Design
=========

plrx_viterbi decodes one interleaving block at a time: 2,046 trellis steps of
the K = 7, rate 1/2 code with generators 171 and 133 octal, starting and
ending in state 0. It has ACS add-compare-select units (parameter ``ACS``,
taken from VIT_ACS, 8 or 16, default 16) and spends 64/ACS cycles on a
step. The 64 decisions of each step are written as one word of
survivor_ram, a plrx_sram_1p_256x64 wrapper. Traceback runs through that RAM
behind the trellis, and the decoded bits are collected in the same RAM and
copied into the block's bank half once the block has been read.

The state holds the last six input bits, u[n-1] in bit 0 and u[n-6] in
bit 5, so state s with input b goes to ((s << 1) | b) mod 64. The two
predecessors of new states 2j and 2j + 1 are j and j + 32, and one butterfly
computes both. Because both generators tap u[n] and u[n-6], the butterfly
needs one branch code and its complement.

2. Number Formats
=================

The formats inside the unit are listed in this table.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Quantity
     - Format
     - Definition
   * - Soft value
     - 4-bit signed
     - -7 to +7, positive for bit 0. The unused code -8 is read as -7.
   * - Bit cost
     - 0 to 14
     - 7 - s for an expected 0, 7 + s for an expected 1
   * - Branch metric
     - 5-bit unsigned
     - Sum of the two bit costs, 0 to 28. The four metrics of a step are
       registered when the step starts.
   * - Path metric
     - 9-bit unsigned
     - Smaller is better. State 0 starts at 0 and every other state at 255.
   * - Decision
     - 1 bit per state
     - 1 when the predecessor j + 32 wins. A tie keeps j, whose oldest bit
       is 0.

The metrics are normalized rather than left to wrap. When every new metric
of a step has bit 8 set, bit 8 is cleared as each metric is read in the next
step. Any state is reachable from any other in six steps, so the spread of
the metrics is at most 6 x 28 = 168. A step that is not normalized had a
metric below 256, so its successors are all below 256 + 28 + 168 = 452, and
a normalized metric is at most 451 - 256. Nine bits therefore never
overflow. A start value of 255 is beyond anything a path from state 0
accumulates in the first six steps, so decoding starts in state 0 as if the
other states were unreachable.

3. Pipeline
===========

3.1 Soft values
---------------

The decoder requests the soft pair of step n as position 2n on vit_read and
keeps at most four pairs requested or queued. Pairs are queued in a
four-entry queue, so a read that the bank delays by a cycle or two does not
stall the trellis. With the deinterleaver's latency of eight cycles, four
pairs cover 16 cycles, which is four steps at ACS = 16.

3.2 Trellis step
----------------

A step starts when its pair is at the head of the queue. The four branch
metrics are registered in that cycle. In cycle t of the step
(t = 0 to 64/ACS - 1) the ACS/2 butterflies j = t ACS/2 to
(t + 1) ACS/2 - 1 read old metrics j and j + 32 and produce new states
t ACS to t ACS + ACS - 1. New metrics and decisions of the early cycles are
staged, and in the last cycle all 64 metrics are replaced at once, so no old
metric is overwritten while it is still needed. The next step's metrics are
loaded in that same last cycle, and steps follow without a gap. The decision
word is written to survivor_ram in the cycle after the last.

The metric registers, the staging registers and the normalization flag
(about 1,060 flip-flops at ACS = 16) run on a clock gated by
plrx_clock_gate. It is enabled while a step is active and in the cycle of
block_start, when the metrics are initialized. Between blocks the decoder
is idle for most of the time, 83% at 8PSK on all tones of three phases.

3.3 Traceback
-------------

Words 0 to 191 of survivor_ram form a circular window of three slots of 64
words. Slot s holds segment m of a block (steps 64m to 64m + 63) at word
64 s + (n mod 64), and the slot advances with every segment, also across
blocks. Words 192 to 255 hold decoded words: buffer b at 192 + 32 b, one
buffer per block in turn.

When segment m + 1 starts (m at least 1), a traceback of segment m and
segment m - 1 is launched. It starts in state 0 at the newest step of m,
reads 128 decision words newest first, lets the first 64 converge and emits
the 64 bits of segment m - 1. The bit of step n is bit 0 of the state after
step n, and the state before it is (d << 5) | (s >> 1), where d is bit s of
the decision word. Bits are shifted in from the top, so the 64 bits form
decoded word m - 1 in the layout of the byte_word interface (bit j of the
block at bit 63 - (j mod 64) of word j div 64), and the word is written to
the block's buffer.

After step 2,045 the final traceback starts in state 0, which the six tail
bits guarantee. It reads the 62 words of segment 31 and the 64 words of
segment 30 and emits all 126 bits: word 31 (bits 2,040 to 2,045 are the
zero tail, bits 2,046 and 2,047 are filled with 0) and word 30.

A new segment may start only when no traceback is running, and a traceback
is launched only at a segment start. The slot that a segment overwrites
therefore always belongs to a segment whose bits have been emitted. This
interlock keeps the decoder correct at any ACS. Section 4 shows that it
never stalls the trellis at 8 or 16.

3.4 Copy and block sequence
---------------------------

When the last word of the final traceback has been written, the buffer is
copied: 32 reads of survivor_ram, each word offered on byte_word_valid with
byte_word_index 0 to 31, and decode_done after the last is taken. The
deinterleaver writes the words into words 0 to 31 of the block's half.

The next block may start (block_start) once the trellis has finished the
previous block, its final traceback has been launched and the buffer that
the new block will fill has been copied. Block n + 1 can therefore run its
trellis while block n is traced and copied.

The latencies at ACS = 16, as measured in the unit testbench, are listed in
this table.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Interval
     - Cycles
   * - block_start to the first step
     - 10 (request, deinterleaver read, queue)
   * - Trellis of one block
     - 2,046 x 4 = 8,184
   * - Last step to the last decoded word written
     - 131, or 170 while the next block runs its trellis
   * - Copy of 32 words
     - 130 (four cycles per word when the bank is free)
   * - block_start to decode_done
     - 8,455

4. Memory Schedules
===================

4.1 survivor_ram
----------------

survivor_ram is single-port, and its users are served in this order of
precedence: decision write, decoded-word write, traceback read, copy read.
A decision write is never delayed, because it is requested in the cycle
after a step ends and nothing outranks it. The steady state at ACS = 16 is
shown per cycle of a step in this table, with cycle 0 the first cycle of
step n.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - survivor_ram access
   * - 0
     - Decision word of step n - 1 (write)
   * - 1
     - Traceback read
   * - 2
     - Traceback read
   * - 3
     - Decoded-word write once per 64 steps, otherwise a traceback or copy
       read, or idle

A segment traceback needs 128 reads, one decoded-word write and the
segment's 64 decision writes, 193 of the 256 cycles of a 64-step segment at
ACS = 16, so it ends before the next segment boundary and the interlock
never waits. In the first segment of a block the final traceback of the
previous block (126 reads, two word writes) and its copy (32 reads) fall
into the same 256 cycles with the decision writes: 64 + 126 + 2 + 32 = 224.

4.2 Deinterleaver bank
----------------------

The decoder reads its block's bank in coded order. Coded bits c and c + 1 of
a step sit at arrival positions a and a + 62, which are always in two
different words, so a step needs exactly two bank reads. The bank of the
block's phase is used as this table shows per cycle of a step at ACS = 16.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - deinterleave_ram of the decoded phase
   * - 0
     - Viterbi read of the word holding coded bit c
   * - 1
     - Viterbi read of the word holding coded bit c + 1
   * - 2
     - Packing write of that phase (at most one per 16 cycles), a decoded-
       word write of the previous block, or an RS read
   * - 3
     - Decoded-word write or RS read

A packing write takes the bank in the cycle after it is formed, and can
fall on any cycle. The Viterbi read it displaces moves to cycle 2, and the
four-pair queue absorbs the delay. Over 64 steps the decoder needs 128 of
the 256 bank cycles and the packing of the same phase at most 16.

4.3 Choice of ACS
-----------------

ACS is the sizing parameter, and a value qualifies when both schedules
sustain 64/ACS cycles per step. The demand per 64-step segment is
compared with the cycles available in this table.

.. list-table::
   :header-rows: 1
   :widths: 10 16 22 22 30

   * - ACS
     - Cycles per segment
     - survivor_ram demand
     - Bank demand (Viterbi + packing)
     - Result
   * - 8
     - 512
     - 193 (224 at a block start)
     - 128 + 32
     - Qualifies. Measured 7.99 cycles per step.
   * - 16
     - 256
     - 193 (224 at a block start)
     - 128 + 16
     - Qualifies. Measured 4.00 cycles per step.
   * - 32
     - 128
     - 193
     - 128 + 8
     - Does not qualify. survivor_ram needs three accesses per step, and
       the bank is full with Viterbi reads alone. The interlock keeps the
       output correct. Measured 3.02 cycles per step.

VIT_ACS = 16 is the planned size and qualifies. The measured figures are
the slowest block of the unit testbench, which prints
``FIGURE cycles_per_step``.

5. Ports
========

The ports are those of the unit contract in rtl/plrx.sv. Their use is
summarized in this table.

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Port
     - Dir
     - Use
   * - block_ready, block_start
     - in, out
     - block_start is block_ready gated by the start condition of 3.4, and
       is combinational from registers.
   * - vit_read, vit_read_ready, vit_read_position
     - out, in, out
     - Request of step n at position 2n. vit_read stays high with a fixed
       position until it is taken.
   * - vit_soft_valid, vit_soft
     - in
     - Always accepted. The decoder never has more than four pairs
       requested or queued.
   * - byte_word_valid, byte_word_ready, byte_word_index, byte_word_data
     - out, in, out, out
     - Decoded words 0 to 31 in order, held until taken.
   * - decode_done
     - out
     - Pulse after word 31 is taken.

6. Verification
===============

The unit testbench tb/unit/plrx_viterbi_tb.sv drives plrx_deinterleaver and
plrx_viterbi together. It encodes random bits with a tail, interleaves them,
adds noise to the soft values and flips about 2% of them to small values of
the wrong sign, then sends them as soft records with three phases
interleaved tone by tone, one tone map at 8PSK on every tone and two mixed
maps with masked tones. A model of the RS decoder takes the blocks, reads
each twice and compares the 32 words with the transmitted bits. The results
are listed in this table.

.. list-table::
   :header-rows: 1
   :widths: 32 18 50

   * - Run
     - Result
     - Notes
   * - ACS = 16, seeds 1 and 7, and seed 5 in the four-state simulator
     - Pass
     - 12 blocks in 6 frames decoded without error, 4.00 cycles per step
   * - ACS = 16, test=stall
     - Pass
     - RS side held off for 1.25 ms. 6 blocks dropped whole and counted,
       the others decoded correctly.
   * - ACS = 8
     - Pass
     - 7.99 cycles per step
   * - ACS = 32
     - Fails the rate check
     - Decodes correctly at 3.02 cycles per step, as 4.3 predicts

The traceback converges over 64 steps, about nine constraint lengths, and
emits the bits of its older segment. Unlike a traceback over the whole
block, which the reference model makes, it can differ on a block with a
long error burst. The RS decoder corrects such a difference as any other
byte error, but a comparison of decoded bits before the RS decoder can then
show a mismatch.
