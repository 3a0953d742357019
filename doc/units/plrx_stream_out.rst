..
   ===========================================================================
   plrx_stream_out.rst
   Stream output unit notes
   ===========================================================================

=====================
Stream Output Notes
=====================

1. Design
=========

plrx_stream_out packs the corrected bytes of the RS decoder into the 32-bit
decoded stream. Byte 4w of a block goes to dec_data[7:0] of word w, byte
4w+1 to dec_data[15:8], and so on. A 239-byte block gives 60 words, and
word 59 carries bytes 236 to 238 with dec_keep = 4'b0111, dec_data[31:24]
= 0 and dec_last = 1. dec_phase and dec_error are taken from the byte that
completes the word, and the RS decoder holds them constant over a block.

The unit has one gathering register for the first three bytes of a word and
one output register, which drives the dec_* ports directly. A word is
complete at its fourth byte or at a byte with in_last. The completing byte
is accepted only when the output register is empty or is being emptied in
the same cycle, so the first three bytes of a word never wait on the sink.

2. Handshake
============

The signals between the units and at the ports follow valid/ready rules.
The relations are given in this table.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Signal
     - Rule
   * - in_ready
     - 1 unless the byte would complete a word and the output register is
       full and not being taken (dec_valid = 1, dec_ready = 0)
   * - dec_valid
     - Set when a word completes, cleared when taken without a new word.
       It is a register and does not depend on dec_ready in the same cycle.
   * - dec_data, dec_keep, dec_phase, dec_last, dec_error
     - Loaded only when a word completes, so they hold while the sink
       stalls

A word can be loaded in the cycle in which the previous one is taken, so
the stream can send one word per cycle when bytes arrive fast enough. The
RS decoder gives at most one byte per two cycles, so a block takes about
600 cycles when the sink does not stall.

The unit never splits or drops a block. The RS decoder sends every byte of a
block that it has started, and stalls while in_ready is low, so a stall of
the sink holds the whole chain back to the bank half, and the deinterleaver
drops whole blocks when no half is free.

3. Registers and Reset
======================

Every register is reset: the 24-bit gathering register and its 2-bit
count, and the 41 bits of the output word with dec_valid. The gathering
register is cleared at the end of each word, so the lanes of a short last
word read 0.

Synthesis maps the unit to 253 cells, 67 of them registers, and 4,863 um2
at the slow corner, with 1.43 ns of estimated slack at 8.333 ns.

4. Verification
===============

tb/unit/plrx_stream_out_tb.sv feeds blocks with random gaps between bytes.
Three in four blocks have 239 bytes, and the rest have 1 to 239 bytes to
exercise every position of in_last. The sink takes words two cycles in
three and stalls for 20 to 400 cycles now and then. The testbench checks
every word's data, keep, last, phase and error against the block, that a
239-byte block ends at word 59, that the word holds while stalled, and that
in_ready and dec_valid are known after reset.

It passes in Verilator over three seeds of 500 blocks, and in the
simulator in four states and from a random start of the unit's registers.
These changes to the RTL were each seen to fail it: a wrong keep for a
two-byte last word, dec_valid cleared without dec_ready, in_ready held at
1, and the gathering register not cleared at the end of a word.

The same packing is checked for 239-byte blocks behind the real RS decoder
by tb/unit/plrx_rs_decoder_tb.sv.
