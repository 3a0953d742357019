..
   ===========================================================================
   plrx_deinterleaver.rst
   Deinterleaver unit notes
   ===========================================================================

===================
Deinterleaver Notes
===================

1. Design
=========

plrx_deinterleaver owns the three bank macros deinterleave_ram0 to
deinterleave_ram2 (plrx_sram_1p_512x64 wrappers), one per phase, each with
two halves of 256 words. It packs each phase's soft values into bank words
in arrival order, keeps track of the halves, hands full blocks to the
Viterbi decoder and decoded blocks to the RS decoder, and arbitrates every
access to the banks. Arrival position a of a block is nibble a mod 16 of
word a div 16 of the block's half.

A half passes through these states in order: filling, full (queued for the
Viterbi decoder), read by the Viterbi decoder, waiting for its decoded
words, decoded (queued for the RS decoder), held by the RS decoder, free.
It is taken at the first value of a block and freed by rs_block_release.
bank_busy is 1, one cycle late, while any half is taken or a record or a
packing write is in hand.

2. Packing
==========

Soft records are registered on input and handled in the next cycle for the
record's phase. Each phase has a 64-bit packing register, its arrival
position in the block (0 to 4,091), the half being filled and whether the
block is stored or dropped. The up to three values of a record are placed
in an 18-nibble view of the packing register, so at most one word completes
per record. A word completes when its sixteenth value arrives or at the end
of the block, whose last word holds 12 values. Values of the same record
that follow the block end start the next block at nibble 0.

The completed word is registered with its phase and address and written in
the next cycle. A packing write outranks every other access, so it is never
delayed or lost, and one write register serves all three phases because one
record per cycle completes at most one word.

The packing state is updated on these events:

- soft_frame_start starts a frame: position 0, no block open, block count
  0. A block left open by an earlier frame is abandoned and its half freed.
- The first value of a block takes a half. The half other than the one
  used last is preferred. If neither half is free the whole block is
  dropped, lost_block pulses for the phase, and its values are counted but
  not written.
- The last value of a block (position 4,091) queues a stored block for the
  Viterbi decoder and counts the block. When the count reaches
  cfg_frame_blocks of the phase, frame_done pulses and the rest of the
  frame's values are discarded until the next soft_frame_start.

3. Viterbi Reads
================

A request for step n (position 2n) passes a three-stage address pipeline.
The quotient q = n div 33 is formed as (993 n) >> 15, which is exact for
n = 0 to 2,045, then r = n - 33 q, and the arrival positions of coded bits
2n and 2n + 1 are a = 124 r + q and a + 62. Each request becomes a read job
of two words in a four-entry job queue. The jobs are served in order, each
read's nibble is picked from the wrapper's read data two cycles later, and
the pair is returned on vit_soft_valid eight cycles after the request when
the bank is free. vit_read_ready is high while fewer than four requests are
in flight.

When the pair of position 4,090 is returned, the block's phase and half
enter a two-entry copy queue. Decoded words (byte_word_*) are written only
to the half at the head of that queue, so they can never reach a half with
unread soft values. Word k goes to word k of the half. decode_done moves the
block to the RS queue.

4. RS Decoder Side
==================

The RS queue holds decoded blocks in the order of their decoding.
rs_block_ready is high while the queue is not empty and no block is held by
the RS decoder, which takes one block at a time from rs_block_start to
rs_block_release. rs_read_word k reads word k of that half, one request at a
time, and rs_read_valid returns the word four cycles after the request
when the bank is free. rs_block_release frees the half.

5. Bank Arbitration
===================

Each bank serves one access per cycle in this order of precedence:

#. the packing write of its phase,
#. a Viterbi read, when the block being read is of this phase,
#. a decoded-word write, when the block at the head of the copy queue is of
   this phase,
#. an RS read, when the RS decoder holds a block of this phase.

Packing writes a half that no other agent uses, and the other agents take a
half in turn, so no two agents meet on one half. A phase produces at most
one soft value per cycle, so its packing takes at most one cycle in 16. The
per-cycle schedule of a bank during decoding is given in the Viterbi
decoder notes. RS reads and decoded-word writes can wait behind the
decoder's reads, but the decoder leaves at least half of the cycles free.

6. Queues and Registers
=======================

The queues and their sizes are listed in this table.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Queue
     - Entries
     - Contents
   * - Full blocks
     - 6
     - Phase and half, in the order in which blocks completed. Six halves
       exist, so it cannot overflow.
   * - Viterbi read jobs
     - 4
     - Word and nibble of both coded bits, and a last flag
   * - Copy
     - 2
     - Blocks read and waiting for their decoded words. The decoder has two
       word buffers.
   * - RS
     - 6
     - Phase and half of decoded blocks

Control registers have an asynchronous reset. The packing registers, the
registered record fields, the write register's data, the queue entries, the
address pipeline data, the read values and rs_read_data have none, because
each is written before it is used.

7. Verification
===============

The unit testbench is shared with the Viterbi decoder
(tb/unit/plrx_viterbi_tb.sv) and its runs are listed in the Viterbi decoder
notes. It checks every decoded word of every block, that decoded words are
written only after the block's last soft value was read, that each phase's
received and dropped blocks add up to the blocks sent, that blocks are
dropped whole and counted by lost_block, and that frame_done pulses once per
frame. The tone maps put 8PSK values across word boundaries and block ends
inside records. Not covered by the testbench: a frame restarted while a
block is open, cfg_frame_blocks changed during a frame, and an RS decoder
that reads with more than one request outstanding.
