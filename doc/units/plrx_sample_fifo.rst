..
   ===========================================================================
   plrx_sample_fifo.rst
   Sample FIFO unit notes
   ===========================================================================

==================
Sample FIFO Notes
==================

1. Design
=========

plrx_sample_fifo carries one phase's 20-bit words from afe_clk to clk_core.
It holds eight words in flops of the write domain. The write and read
pointers count modulo 16, cross as Gray code through plrx_sync and then two
more flops, and the read side shows the oldest word while read_empty is 0
(show-ahead). A word written to a full FIFO is dropped and read_overflow
pulses once in the read domain for every dropped word.

The ports are listed in this table.

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - test_mode
     - in
     - 1
     - Scan test mode, disables the clearing handshake
   * - write_clk, write_rst_n
     - in
     - 1
     - afe_clk and the synchronized afe_rst_n
   * - write_valid, write_data
     - in
     - 1, 20
     - Word from lane capture
   * - read_clk, read_rst_n
     - in
     - 1
     - clk_core and the synchronized rst_core_n
   * - read_enable
     - in
     - 1
     - Pops the oldest word, only while read_empty is 0
   * - read_data
     - out
     - 20
     - Oldest word
   * - read_empty
     - out
     - 1
     - No word available
   * - read_overflow
     - out
     - 1
     - Pulse per word dropped at a full FIFO

The signals that cross the domains are listed in this table. Each is driven
by a flop and received by a two-stage synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Signal
     - Direction
     - Stages and use
   * - write_gray, overflow_toggle
     - write to read
     - 4 stages. Empty test, follow during a clear, overflow pulses
   * - write_clearing, write_ack
     - write to read
     - 2 stages. Clearing handshake
   * - read_gray
     - read to write
     - 4 stages. Full test
   * - read_clearing, read_ack
     - read to write
     - 2 stages. Clearing handshake

2. Reset and Clearing
=====================

A reset of one domain never clears a flop of the other domain. Each side
has a clearing flag that its own reset sets. The flag is sent to the other
side, which holds its traffic while it sees the flag. A reset therefore
clears the FIFO as a unit in this way:

- Read reset. The read pointer and the read side's copy of the write
  pointer return to 0. While read_clearing is 1 the read pointer follows
  the synchronized write pointer, so every word written before the clear
  is dropped. The write side discards new words while it sees
  read_clearing and answers with write_ack. The read clear ends four cycles
  after write_ack has been seen, when the write pointer that the read side
  follows can no longer change.
- Write reset. The write pointer returns to 0. The read side sees
  write_clearing, shows empty and follows the write pointer down to 0, then
  answers with read_ack. The write clear ends four write cycles after
  read_ack has been seen, so the full test never uses a read pointer moved
  by the clear.

After the clearing flag of the other side falls, each side waits four more
of its own cycles before it trusts the pointer from that side. Delivery
then restarts with the first word that lane capture delivers, which is a
whole framed word because capture was reset with the write side or is
already aligned.

A reset moves a Gray pointer by several bits at once. The clearing flag is
synchronized in two stages and the pointer in four, so the flag reaches the
other side no later than the moved pointer. Both leave flops at the same
edge, their arrival at the first synchronizer stage differs by at most the
crossing bound of 8.333 ns, which is not longer than either clock period,
and a first stage that goes metastable costs at most one more cycle. The
flag is then seen at most three edges after the first edge that follows the
change, and the pointer at the fourth at the earliest, so the receiving side
holds before it could use the pointer. The four settle cycles rest on the
same bound. A flag that the other side has raised and held for a while
always reaches it, because the handshake holds each flag until it is
answered, so a reset pulse shorter than a period of the other clock still
clears both sides.

The handshake cannot deadlock. An acknowledge depends only on the other
side's clearing flag and pointers, never on the end of the own clear.
read_ack needs the synchronized write pointer and the read pointer at 0,
which holds during a write clear because the write side writes nothing
then.

While test_mode is 1 the resets are held inactive by the reset
synchronizers, and the clearing flags of the other side are ignored, so
that the scan chains of one clock tree never clear the pointers of the
other.

3. Timing and Latency
=====================

A word written at a write edge is visible at the read side after the Gray
pointer has passed its four stages, four to five clk_core cycles later.
read_empty is the combination of the hold state and the pointer comparison,
and read_data is a multiplexer of the write-domain word flops by the read
pointer. The word flops are written at least four read cycles before the
read side can select them, so the path from the word flops is a crossing
bounded like the pointers. The full test sees the read pointer four to five
afe_clk cycles late, which costs at most one word of depth. The decimator takes a word within
about 100 cycles of its arrival, so the FIFO holds about four words at
most and never fills in operation.

4. Storage without Reset
========================

The eight word flops have no reset. A word is selected by the read pointer
only after the write pointer that covers it has crossed, so an unwritten
word is never delivered.

5. Verification
===============

tb/unit/plrx_sample_fifo_tb.sv writes a numbered word every ten cycles at
48 MHz and reads at 120 MHz. After each reset it requires every delivered
word to be numbered at least as high as the last word sent before the
reset was released, requires the numbering to be continuous, and requires
at least ten words in the 400 cycles after the reset. The runs are listed
in this table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - Steady traffic
     - 22 words, no gap
   * - Write reset alone, six pulses of 0.7 ns to 37 ns in mid-traffic
     - Pass, no older word delivered
   * - Read reset alone, six pulses of 0.3 ns to 26 ns in mid-traffic
     - Pass, including pulses shorter than one afe_clk period
   * - Read reset held 5 us while words arrive
     - Pass, no overflow reported and no old word delivered
   * - Both resets overlapping
     - Pass
   * - Two read resets 30 cycles apart
     - Pass
   * - Reader stopped for 3,000 cycles
     - 112 overflow pulses for 112 lost words
   * - test_mode raised
     - read_empty stays known

The bench passes in Verilator and in the four-state simulator. A copy of the
FIFO whose read pointer does not follow during a clear fails the bench at
the first write reset, so the check is seen to catch the fault of review
R1.

6. Known Limits
===============

If a read reset shorter than three afe_clk periods ends while the write
side is still answering the previous clear, the read side can accept that
stale acknowledge. The pointers stay consistent, but up to two words
captured within about three afe_clk periods after the reset can be
delivered. A write reset that begins within a few cycles of the end of a
write clear can likewise let the full test use a read pointer for one word
before it has settled. Neither window was targeted by a simulation.

7. Size
=======

Generic synthesis with the slow-corner library gives 708 cells with 237
flops, 17,568 um2 before scan insertion. The 160 word flops and their
write-enable multiplexers are most of it.
