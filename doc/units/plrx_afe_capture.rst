..
   ===========================================================================
   plrx_afe_capture.rst
   AFE lane capture unit notes
   ===========================================================================

=======================
AFE Lane Capture Notes
=======================

1. Design
=========

plrx_afe_capture runs on afe_clk (``clk``, after the root clock
multiplexer) and turns the three DDR data lanes and the frame lane into
20-bit words. Each lane, the frame lane included, has one rising-edge and
one falling-edge capture flop. The falling-edge flops are written as negedge
flops, so they are clocked by the inverted afe_clk. At every rising edge
each deserializer shifts in the pair of the previous period, the rising bit
first, which puts bit w[19-2j] and bit w[18-2j] of pair j in order. After
ten pairs the shift register holds the word MSB first and word_valid
pulses for one cycle.

The ports are listed in this table.

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - clk
     - in
     - 1
     - afe_clk after the root multiplexer
   * - rst_n
     - in
     - 1
     - Synchronized afe_rst_n, asynchronous assertion
   * - lane_data
     - in
     - 3
     - afe_data, lane p carries phase p
   * - lane_frame
     - in
     - 1
     - afe_frame
   * - word_data
     - out
     - 3 x 20
     - Word of each phase, valid only with word_valid
   * - word_valid
     - out
     - 1
     - Pulse, at most one per ten cycles

2. Word Alignment
=================

A pair whose frame bit is 1 at both edges starts a word. The following
nine pairs must have a frame bit of 0 at both edges, and word_valid pulses
in the cycle after the tenth pair has been shifted in. The rules for a
broken frame are these:

- A whole frame pair inside a word restarts alignment at that pair. The
  partial word is dropped.
- A frame bit of 1 at one edge only drops alignment. Words resume at the
  next whole frame pair.
- A word whose frame pair is missing is not delivered, because alignment
  ends after every word and only a frame pair starts the next one.

After reset no word is aligned, so delivery starts at the first whole
framed word, as the interface requires.

3. Timing and Latency
=====================

The falling-edge flops feed the deserializers over half a period (10.4 ns).
word_valid rises at the second rising edge after the falling edge of pair
9, about 1.5 afe_clk periods after the last bit of the word is on the lane.
The capture flops are the first flops after the pins and have no logic
before them, so the lane matching of the specification is a placement and
delay-cell matter only.

4. Reset and Storage
====================

The frame capture flops, the alignment state and word_valid are reset. The
data capture flops and the three 20-bit shift registers have no reset,
because their value reaches word_data only after ten aligned pairs and
word_data is used only with word_valid.

5. Verification
===============

tb/unit/plrx_afe_capture_tb.sv drives centre-aligned DDR data at 48 MHz on
all four lanes and compares every delivered word with a list of the words
that must arrive. It covers a stream that starts in the middle of a word
after reset, a frame bit at one edge only inside a word, a word without its
frame pair, and afe_rst_n asserted between edges and released in mid-word.
Of 60 words sent, the 54 expected words arrive in order with no extra word.
The bench passes in Verilator (``--binary --timing``) and in the four-state
simulator.

6. Size
=======

Generic synthesis with the slow-corner library gives 98 cells, of which 74
are flops (3,836 um2 before scan insertion). This is well below the plan's
budget of about 400 flops, because the word register is the shift register
itself.
