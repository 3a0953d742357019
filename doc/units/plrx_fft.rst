..
   ===========================================================================
   plrx_fft.rst
   FFT unit notes
   ===========================================================================

=========
FFT Notes
=========

1. Design
=========

plrx_fft transforms the symbols of all three phases with one shared
butterfly. It is a 256-point radix-2 decimation-in-time FFT that works in
place in the half of fft_ram p that the decimator has just filled. The
decimator writes sample n at address {half, bitrev8(n)}, so the input is in
bit-reversed order and the FFT leaves tone k at address {half, k}. Stages
0, 2 and 4 halve their results and the other five do not, each with one
rounding, so the output is the DFT divided by 8.

One butterfly takes two cycles and uses both ports of the macro: one cycle
reads its two words on ports A and B, and another writes its two results on
the same ports. The pipeline drains at the end of every stage, so the first
read of a stage follows the last write of the stage before it. Symbols wait
in a queue in the order of their symbol_valid pulses. The unit also owns
the equalizer's read path into the three macros.

The unit instantiates fft_ram0, fft_ram1 and fft_ram2
(plrx_sram_2p_512x32), one per phase, and three plrx_clock_gate cells.

2. Ports
========

The ports are listed in this table. All are synchronous to clk (clk_core),
and rst_n is the synchronized active-low core reset.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - clk, rst_n
     - in
     - 1
     - Core clock and reset
   * - scan_en
     - in
     - 1
     - Scan shift, turns the macros off and opens the clock gates
   * - sample_write
     - in
     - 1
     - Decimator write, accepted in the same cycle, always
   * - sample_phase, sample_address, sample_data
     - in
     - 2, 9, 32
     - Target macro, address {half, bitrev8(n)} and word {I, Q}
   * - symbol_valid
     - in
     - 1
     - Pulse after the last write of a symbol
   * - symbol_phase, symbol_half, symbol_kind
     - in
     - 2, 1, 2
     - The symbol's macro, half and kind (SYMBOL_* of plrx_pkg)
   * - xform_valid
     - out
     - 1
     - Pulse when a symbol has been transformed
   * - xform_phase, xform_half, xform_kind
     - out
     - 2, 1, 2
     - That symbol's phase, half and kind, valid with xform_valid
   * - eq_read
     - in
     - 1
     - Equalizer read, served in the same cycle, always
   * - eq_read_phase, eq_read_address
     - in
     - 2, 9
     - Macro and address of the read
   * - eq_read_data
     - out
     - 32
     - Read word {I, Q}, valid exactly two cycles after eq_read
   * - transform_busy
     - out
     - 1
     - Registered. A symbol arrives, waits, is transformed or is handed to
       the equalizer

3. Number formats
=================

A RAM word holds one complex value, I in bits [31:16] and Q in bits [15:0],
each a 16-bit two's complement integer. Inputs, intermediate stages and
outputs use the same format.

Twiddle entry k (0 to 127) holds C(k) = round(16384 cos(2 pi k / 256)) and
S(k) = round(16384 sin(2 pi k / 256)), rounded half away from zero, so the
factor is (C - jS) / 16384 (Q1.14, 1.0 = 16384, exact at k = 0 and k = 64).
The table is a constant built at elaboration by a function in the RTL.

In stage s (0 to 7) butterfly i (0 to 127) combines the word at address u,
which is i with a 0 inserted at bit s, with the word at l = u + 2^s, using
twiddle k = (i mod 2^s) * 2^(7 - s). With a at u and b at l, the product
P = b (C - jS) is formed exactly as integers:

- P_re = b_re C + b_im S
- P_im = b_im C - b_re S

Each output component is rounded once and then saturated. Stages 0, 2 and
4 give

- x = sat(floor((16384 a + P + 16384) / 32768)), written to u,
- y = sat(floor((16384 a - P + 16384) / 32768)), written to l,

and stages 1, 3, 5, 6 and 7 give

- x = sat(floor((16384 a + P + 8192) / 16384)),
- y = sat(floor((16384 a - P + 8192) / 16384)),

where sat clamps to -32768 .. 32767. This is (a +- b W) / 2 or a +- b W
rounded to the nearest integer, half up. The hardware keeps floor(P / 8192)
and a flag for a nonzero remainder, which give the same results. The flag
turns the floor into the ceiling that y needs.

A stage that does not halve can double the modulus. The halving stages come
first because a full-scale OFDM symbol has its highest peaks there. A
spectral line above an amplitude of about 1,000 at the input saturates its
bin, since the transform gives it 32 times its amplitude.

4. Schedule and latency
=======================

A stage is 262 slots. A slot advances in every cycle in which the unit is
busy and holds both ports of its macro (section 5). Butterfly i of a stage
uses the slots in this table.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Slot
     - Step
   * - 2i
     - Reads u on port A and l on port B
   * - 2i+2
     - Loads a, b and the twiddle into the operand registers
   * - 2i+3
     - Partial products of the real part of b W (b_re and b_im by the
       upper and lower bytes of C and S)
   * - 2i+4
     - Partial products of the imaginary part, product sum of the real part
   * - 2i+5
     - Product sum of the imaginary part, real parts of x and y
   * - 2i+6
     - Imaginary parts of x and y
   * - 2i+7
     - Writes x to u on port A and y to l on port B

Reads fall in even slots 0 to 254 and writes in odd slots 7 to 261, so the
two never meet. The multiplier and the sum and difference logic serve the
real and imaginary parts in turn, which halves them. Slot 261 holds the
stage's last write, and slot 0 of the next stage reads after it. The drain
costs six slots per stage: slots 1, 3 and 5 have no access, and slots 256,
258 and 260 have no read.

The timing of one symbol is given in this table, counted in clk cycles
without stalls.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Interval
     - Cycles
   * - Busy time of one symbol (8 stages of 262 slots)
     - 2,096
   * - symbol_valid to xform_valid, unit idle
     - 2,098
   * - xform_valid to the first read of a queued symbol
     - 1
   * - Added per stall cycle
     - 1

An idle unit takes a symbol from the queue in the cycle after its
symbol_valid and makes the first read one cycle later. A queued symbol is
taken in the cycle of the previous symbol's xform_valid. xform_valid
follows the last write by one cycle, so an equalizer read in the cycle of
xform_valid sees the transformed data.

5. Port precedence and stalls
=============================

The users of each macro's ports are given in this table, in order of
precedence.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Port
     - First
     - Otherwise
   * - A
     - Decimator write (sample_write to this phase)
     - FFT read of u or write of x
   * - B
     - Equalizer read (eq_read to this phase)
     - FFT read of l or write of y

Any cycle in which the decimator writes or the equalizer reads the macro of
the symbol under transform is a stall: no slot advances, and no FFT access
is made on either port. This holds in every slot, also in slots without an
FFT access, which keeps the rule simple and costs at most the count of such
cycles. A decimator write and an equalizer read can be served in the same
cycle. Accesses to the other two macros never stall the FFT.

An equalizer read replaces the port B read data in the macro's output
register, so an FFT read on port B is captured in a hold register two
cycles after it was made, whether or not the unit is stalled then. The
operand registers take the wrapper's output when the operand slot follows
the read without a stall and the hold register otherwise. Port A needs no
such copy, because only the FFT reads port A and the macro keeps its read
data through write cycles, which run with A_REN low (as the kit's model
shows).

The FFT accesses only the half of the symbol under transform. The decimator
fills the other half and the equalizer reads it, so no address is written
and read in the same cycle. A decimator write into the half under transform
happens only after a deadline miss, and then the result of that symbol is
not defined.

6. Symbol queue
===============

The queue holds two symbols (phase, half, kind) behind the one under
transform, in arrival order. A phase delivers at most one symbol per 25,600
cycles (prefix_length at least 8) and three transforms end within about
7,000 cycles even with the stalls of a sweep, so at most the other two
phases can wait. An assertion in the RTL fails in simulation when a symbol
arrives at a full queue.

7. Equalizer read path
======================

eq_read with eq_read_phase p and eq_read_address reads port B of fft_ram p
in the same cycle. The word is captured by the wrapper's flop one cycle
later, and eq_read_data is that flop of macro eq_read_phase, selected by
the phase delayed two cycles. eq_read_data is therefore valid exactly two
cycles after eq_read and must be registered by the equalizer. A phase value
of 3 selects fft_ram2.

8. Clocks and reset
===================

The datapath registers sit behind three clock gates, so they are clocked
only when they load. The gates are listed in this table.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Gate
     - Enable
     - Registers
   * - u_pipeline_clock_gate
     - busy and no stall
     - multiplicands, partial products, product, results
   * - u_operand_clock_gate
     - as above, even slots only
     - operand a and its delay, twiddle
   * - u_hold_clock_gate
     - FFT read two cycles earlier
     - port B hold register

The unit is busy for about 2,100 of every 27,800 cycles per phase, so the
gated registers are clocked in about a quarter of all cycles.

Control registers (queue pointers, job phase, half and kind, busy, stage,
slot, xform_valid, read tags, the delayed equalizer phase) are reset by
rst_n. The datapath registers and the queue entries have no reset. A
datapath value reaches a macro only in a write slot, after the pipeline has
been loaded from that butterfly's reads, and a queue entry is read only
after it has been written.

9. Verification
===============

The unit testbench (tb/unit/plrx_fft_tb.sv) drives the unit as the
decimator and the equalizer would and checks every output. It runs in
Verilator (--binary --timing) and in the four-state simulator with the
kit's SRAM model (FUNCTIONAL) and the cell models of
tb/unit/cells_model.sv. The bench takes +seed=N. It leaves bist_op,
bist_select and bist_invert open, which Verilator reads as 0. In the
four-state simulator the memories then read X and the bench fails, so the
results below were taken with the three inputs forced to 0 from a second
top module.

For every symbol it computes a bit-exact model of section 3 and the DFT
divided by 8 in real arithmetic. The model's result is compared with the
DFT, and the unit's result is compared with the model word for word by
reading all 256 tones through the equalizer read path. Inputs are tones,
pairs of tones, random samples and corner-of-square tones that saturate.
The checks are listed in this table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Rule
   * - Transformed data
     - Equal to the bit-exact model at all 256 tones
   * - Model against DFT / 8
     - At most 24 LSB per component and 3 LSB RMS, inputs without saturation
   * - Equalizer reads
     - Data two cycles after eq_read equal to the half's known contents,
       transformed or filled
   * - Order
     - xform_valid in symbol_valid order with the symbol's phase, half and
       kind
   * - Duration
     - Exactly 2,096 cycles plus the number of cycles in which the decimator
       or the equalizer used the macro of the symbol under transform
   * - Latency
     - 2,098 cycles from symbol_valid to xform_valid on an idle unit

The sections of the run are a single tone without interference, six symbols
per phase with decimator writes into the other half and equalizer reads of
transformed and filled halves while the FFT works on the same macro, a
section with dense equalizer reads, and three symbols announced on
consecutive cycles in the order 2, 0, 1. The results are given in this
table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Result
   * - Seeds 1 to 10, four-state simulator
     - BENCH PASS, 28 transforms each, 30,941 to 36,467 reads checked,
       14,867 to 20,523 stall cycles, 1,724 to 2,139 saturated outputs
   * - Largest difference from DFT / 8
     - 16.9 LSB (random), 16.5 LSB (two tones), 5.6 LSB (tones), RMS at
       most 2.05 LSB
   * - Faults injected by hand
     - All 12 failed the bench before the stage scaling of section 3:
       hold register always or never used, no stall on equalizer reads,
       no stall on decimator writes, y rounded like x, no saturation,
       equalizer data one cycle early, writes from slot 5, stage of 260
       slots, twiddle one butterfly late, queue phase or kind read from a
       fixed entry. They were not repeated with the present bench.

The testbench does not cover a decimator write into the half under
transform (a deadline miss, result undefined), symbol_valid at a full queue
(caught by the assertion only), scan_en, or reset in mid-transform.

10. Synthesis
=============

Yosys 0.69 with read_slang synthesizes the unit with its wrappers to 5,850
generic cells, of which 571 are flip-flops (192 of them the wrappers' read
data registers), plus 3 macros and 3 clock gates. Mapped onto the slow
library (1.08 V, 125 C) with ABC, it is 5,390 cells and 76,907 um2.
OpenSTA on that netlist, with ideal clocks, 0.25 ns setup uncertainty and
a 5% late derate, gives a worst setup slack of +0.35 ns at 8.333 ns. The
path runs from the slot parity flop, unbuffered at its full fanout, through
the sum and difference stage. The macro read path into the wrapper flop
has +0.99 ns. These are estimates without placement or buffering.
