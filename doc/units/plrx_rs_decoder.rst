..
   ===========================================================================
   plrx_rs_decoder.rst
   RS decoder unit notes
   ===========================================================================

===================
RS Decoder Notes
===================

1. Design
=========

plrx_rs_decoder corrects one RS(255,239) codeword at a time and sends its
239 data bytes to plrx_stream_out. It takes a decoded block from the
deinterleaver with rs_block_start, reads the block's half twice through the
rs_read port and frees the half with rs_block_release once the last data
byte has been taken. No codeword is stored in the unit. The first read pass
computes the syndromes, and the second pass streams the bytes and applies
the corrections as they go by.

Between the two passes the unit runs Berlekamp-Massey without inversion,
computes the error evaluator, and counts the roots of the error locator in a
first Chien search. The count decides whether the block can be corrected
before its first byte leaves, so the error flag is known for every word of
the block. A second Chien search runs in step with the stream and gives the
error value of each located byte by Forney's formula.

The field is GF(256) with x^8 + x^4 + x^3 + x^2 + 1 and alpha = 0x02. The
generator roots are alpha^0 to alpha^15, and byte k of the codeword is the
coefficient of x^(254-k). All arithmetic uses two general multipliers
(plrx_gf_multiply, a combinational shift-and-add multiplier) and fixed
multipliers by alpha^j, which are XOR networks.

2. Algorithm
============

The syndromes S_j = r(alpha^j), j = 0 to 15, are computed by Horner's rule
with byte 0 first, so every syndrome register takes
S_j <- S_j alpha^j + r_k for each byte.

Berlekamp-Massey runs 16 steps on the locator Lambda(x) and the correction
polynomial B(x) with a scale gamma in place of an inverse. Step r computes
the discrepancy delta = sum Lambda_i S_(r-i) and then
Lambda(x) <- gamma Lambda(x) + delta x B(x). If delta is not 0 and
2L <= r, B(x) takes the old Lambda(x), L becomes r + 1 - L and gamma
becomes delta. Otherwise B(x) <- x B(x). The result is the usual locator
times a nonzero constant, which changes neither its roots nor the error
values below.

Lambda and B hold nine coefficients. Coefficients above degree 8 are
dropped, which is exact while L <= 8 because no coefficient depends on a
higher one, and a block with L > 8 is uncorrectable anyway.

The evaluator Omega(x) = S(x) Lambda(x) mod x^16 needs only its terms 0 to
7. Term k uses S_0 to S_k, so the terms are computed from k = 7 down to 0
and each replaces S_k in its syndrome register.

Byte k is in error when Lambda(x) = 0 at x = alpha^(k+1). The Chien
registers hold Lambda_j x^j and Omega_j x^j and are multiplied by alpha^j at
each step. With the roots starting at alpha^0 the error value is

   e_k = Omega(x) / Lambda_odd(x),  x = alpha^(k+1)

where Lambda_odd(x) is the sum of the odd-degree terms, which is already
formed for the root test Lambda_even(x) = Lambda_odd(x). The division uses
the inverse a^254 = a^2 a^4 ... a^128, formed in seven cycles of one
multiplier and one squarer, with Omega(x) as the starting product.

After 255 steps every Chien register is back at its starting value, because
alpha^(255 j) = 1. The second search therefore starts from where the
counting search ended.

3. Decoding Outcome
===================

A block is uncorrectable when the locator has more than 8 terms (L > 8) or
when the number of roots found at the 255 positions differs from L. Its
bytes are sent as read from the bank, with out_error on every byte. A
correctable block is sent with every located data byte corrected. Roots in
the parity bytes count as corrections but produce no stream byte.

The status pulses are given in this table. All three are registered and
pulse in the cycle after the last data byte is taken, together with
rs_block_release.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Pulse
     - Condition
   * - block_decoded
     - Every block
   * - block_corrected
     - Correctable block with at least one located byte, data or parity
   * - block_uncorrectable
     - L > 8, or the root count differs from L

When L equals the root count and L <= 8, the corrected word is a codeword.
The outcome is the same as that of a decoder that also checks the
corrected word's syndromes. A received word with more than 8 errors that
lies within 8 bytes of another codeword is decoded to that codeword without
a flag, which no bounded-distance decoder can avoid. For random errors this
happens for about one such block in 8! (40,320).

4. Schedule
===========

A block passes through the steps of this table. R is the bank's read
latency, from the accepted request to rs_read_valid (four cycles in the
deinterleaver when the bank is free).

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - Step
     - Cycles
     - Work
   * - Start
     - 2
     - rs_block_start, phase captured
   * - Syndromes
     - 32 (R + 9)
     - 32 word reads, one byte per cycle, 255 bytes
   * - Berlekamp-Massey
     - 16 x 20
     - 10 cycles of discrepancy, 10 of update
   * - Evaluator
     - 8 x 11
     - 10 cycles of sum, 1 to store
   * - Root count
     - 256
     - First step to position 0, then 255 positions
   * - Stream
     - 30 (R + 17) + 7 e
     - 30 word reads, two cycles per byte, 7 more per corrected byte

With R = 4, no stalls and up to 8 errors the unit bench measures 1,127
cycles from rs_block_start to the first byte and at most 1,820 cycles to
rs_block_release. Blocks arrive no faster than about one per 46,000 cycles
over the three phases, so the unit is idle most of the time.

Only one read is outstanding. The next word is requested when the last byte
of the buffered word is consumed, and rs_read_word is the word of the next
byte. Word 31 gives 7 bytes in the first pass, and the second pass ends
with byte 238 in word 29.

5. Pipeline and Timing
======================

Each arithmetic step is one register to register path:

- The discrepancy and evaluator sums load the operands of term i while the
  product of term i-1 is added, so an index multiplexer and a multiplier
  never share a cycle.
- The locator update runs from the highest term down. The operands of term
  i are loaded while term i+1 is written, and B is shifted in the same
  order, so no value is overwritten before it is read.
- The Chien root test (two XOR trees and an 8-bit compare) feeds only the
  sequencer and the operand registers.

Synthesis estimates 0.21 ns of slack at 8.333 ns on the slow corner, with
its longest path from the state register to a locator register. This
estimate does not credit the clock gate's delay to the gated capture
registers.

6. Registers and Reset
======================

The sequencer, byte counter, read handshake, BM step, length, scale,
root count, the two flags and the output pulses are reset. The word buffer,
syndromes, locator, correction polynomial, sum and operand registers have
no reset. Each is written before it is read: the syndromes are cleared at
the start of a block, the polynomials are loaded at the end of the
syndrome pass, the sum is cleared on its first term, the operands are
loaded one cycle before use, and the buffer is qualified by its valid flag.

The register counts are given in this table.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Group
     - Bits
     - Reset
   * - Word buffer
     - 64
     - none
   * - Syndromes and evaluator
     - 128
     - none
   * - Locator and correction
     - 144
     - none
   * - Sum and operands
     - 24
     - none
   * - Sequencer, counters, flags, pulses
     - 52
     - asynchronous

Synthesis maps the unit to 3,239 cells, 411 of them registers and one clock
gate, and 48,184 um2 at the slow corner.

7. Clock Gating
===============

The word buffer, syndromes, locator, correction polynomial, sum and
operand registers (360 bits) run on a clock gated by one plrx_clock_gate,
u_datapath_clock_gate. Its enable is state != STATE_IDLE, so the gated
clock runs from the cycle after rs_block_start until the cycle in which
the last data byte is taken. None of these registers loads in STATE_IDLE,
because no bank read is outstanding there and every other load is
qualified by a busy state. The sequencer, counters, flags and pulses stay
on the free clock, because they must see rs_block_ready while idle.

A block keeps the gate open for at most 1,820 cycles with R = 4 and no
stalls, and longer while the stream is stalled. Blocks arrive no faster than about one per 46,000
cycles, so the gated registers are clocked in under 5% of all cycles in
use. The enable comes from the state register alone, so the gate adds no
path from the unit's inputs.

The unit's ports are given in this table, besides those of the bank side,
the byte stream and the status pulses.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Port
     - Direction
     - Use
   * - clk
     - input
     - clk_core, free and through the gate
   * - rst_n
     - input
     - Asynchronous reset of the control registers
   * - scan_en
     - input
     - Test input of the clock gate, which it holds open while 1

8. Verification
===============

tb/unit/plrx_rs_decoder_tb.sv connects the unit to plrx_stream_out and
checks the stream words. It encodes random, all-zero and all-one data
blocks with its own encoder, which is first held to a known parity for a
fixed data pattern. Errors of random nonzero values are placed at random,
in a burst, in the parity bytes only, or at both ends of the codeword. A
third of the blocks carry 0 to 8 errors in turn, and the rest carry 9, 10,
12, 16, 17, 40 or 255.

The bank model answers every accepted read in order after 1 to 4 cycles,
with rs_read_ready low a quarter of the time. The stream sink drops
dec_ready at random and holds it low for 200 to 3,000 cycles now and then.
Every fourth block is offered only after the previous one has been
released, so the gate closes for 1 to 21 cycles. The other blocks are
offered while the previous one is still being decoded, so the gated clock
runs in over 99% of the cycles of a run.

The testbench checks the following:

- A block with up to 8 errors gives its data bytes back and is not
  flagged. block_corrected pulses exactly when it had errors.
- A block with more than 8 errors is flagged on every word, its bytes equal
  the received bytes and block_uncorrectable pulses. An unflagged one must
  re-encode to a codeword within 8 bytes of the received word, and is
  reported.
- Each block is read as words 0 to 31 and then 0 to 29, 62 reads, and
  released after exactly 239 bytes, together with block_decoded.
- out_last is on byte 238 only, and no block starts while one is open.
- Every block has 60 words, keep 4'b1111 and then 4'b0111 on word 59 with
  its unused byte 0, dec_last on word 59 only, the block's phase and one
  error value.
- Stream words hold while dec_valid is high and dec_ready low.
- No control output is unknown after reset.
- In every cycle the gate's enable is 1 exactly while a block is in hand,
  from rs_block_start up to rs_block_release, and the number of gated
  clock edges equals the number of such cycles.
- With scan_en at 1 the gate opens while the unit is idle.

The runs are listed in this table.

.. list-table::
   :header-rows: 1
   :widths: 46 22 32

   * - Run
     - Blocks
     - Result
   * - Verilator, seeds 1 to 5
     - 1,000 each
     - pass, no block decoded to another codeword
   * - Simulator, four states, two seeds
     - 1,000 each
     - pass
   * - Simulator, random start of the unit's registers
     - 300
     - pass
   * - Verilator, +no_stalls, R = 4
     - 300
     - pass, cycle figures of section 4

Each of these changes to the RTL was seen to fail the testbench: the
length test 2L <= r made 2L < r, one term dropped from Lambda_odd, six
squarings in the division instead of seven, a wrong field polynomial in the
multiplier, the flag forced to 0, corrections applied to a flagged block,
the syndrome pass ended one byte early, evaluator terms 0 to 6 only,
block_corrected forced to 0, the phase not captured and no release. That
list was first run before the clock gate was added, and four of it (the
length test, six squarings, the flag forced to 0 and no release) were run
again with the gate in place and still fail. Four changes to the gate fail
as well: the enable tied to 1, the enable also off in STATE_START or in
STATE_OFFER, and scan_en disconnected from the gate. The STATE_START and
STATE_OFFER cases also fail on the decoded bytes alone, without the check
of the enable.

9. Untested or Weak
===================

- A reset in the middle of a block is left to the top-level testbench.
- The unit bench gives no block that decodes to another codeword, so that
  path of the checker has not run.
- The top-level cases give few or no uncorrectable blocks, so the flag
  paths rely on this unit bench for coverage.
- The gate stays open while the stream is stalled during a block,
  although only a taken byte loads a register then.
- The unit bench offers blocks almost back to back, so it does not show
  the idle fraction of real use. The gate check reads the enable inside
  the unit and uses the behavioural model of sg13g2_slgcp_1 in
  tb/unit/cells_model.sv, not the kit's cell.
