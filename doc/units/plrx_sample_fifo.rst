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
by a flop (read_rst_n by the last flop of the core reset synchronizer) and
received by a two-stage synchronizer.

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
   * - read_rst_n
     - read to write
     - 2 stages. Frame time of the restart (section 3)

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
of its own cycles before it trusts the pointer from that side. Which words
are delivered after the clear is decided by the frame time of each word
(section 3).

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

3. Restart after a Reset
========================

Delivery restarts at the first whole word framed after both sides are out
of reset. The hold of section 2 alone does not give this, because lane
capture is not reset by rst_core_n, so a word whose frame pair was sent
during a core reset can complete after the hold has ended. The write side
therefore takes a word only if its frame pair came after the write side
could know that the read side was out of reset. Edges below are rising
afe_clk edges, one period (20.833 ns) apart.

The capture pipeline fixes the frame time of every word. Its steps are
listed in this table for a word whose rising frame bit is taken at edge e.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Step
   * - e
     - rise_frame takes the frame bit of period 0, and fall_frame takes the
       other half a period later
   * - e + 1
     - The frame pair is seen and alignment starts with pair_index 0
   * - e + 9
     - pair_index reaches 8
   * - e + 10
     - Pair 9 enters the shift register and word_valid is registered
   * - e + 11
     - The FIFO samples write_valid and writes the word

A word written at edge W was therefore framed at edge W - 11.

The write side keeps a copy of read_rst_n (read_live_w) through a
two-stage plrx_sync that write_rst_n resets to 0. write_open_cycles is
cleared at every edge at which the copy is 0 and then counts up to 9. If
the copy first shows 1 after edge A, its first stage took the 1 at edge
A - 1, so the read side left reset before edge A - 1. The count is 9 from
edge A + 9 on, so a word is written at edge A + 10 or later and was framed
at edge A - 1 or later, after the release. A word framed at A - 2 or
earlier reaches the FIFO by edge A + 9 and is discarded. A discarded word
is not an overflow. The limit of 9 is the eleven edges of the capture
pipeline less one for the count flop and one for the first synchronizer
stage.

The two resets give these restart points:

- Read reset. The first word taken is the first one whose frame bit is
  taken at the first afe_clk edge after read_rst_n rose, or later. In
  simulation, where the first stage never goes metastable, this is exactly
  the first word framed after the release. In silicon a first stage that
  goes metastable at that edge delays the copy by one edge, so a word
  framed within one afe_clk period after the release can be dropped. A
  word framed before the release is never delivered.
- Write reset. The copy is cleared with the write side, so after the write
  side leaves reset at edge R the copy shows 1 after R + 2 at the earliest
  and words framed at R + 1 or later are taken. Lane capture leaves reset
  at the same edge and takes its first frame bit at R + 1, so the rule
  drops no word that capture delivers.

The first word allowed must also find the hold of section 2 ended. After
a read reset the read clear ends seven clk_core cycles after read_rst_n
rose (two to see write_ack and five to settle), which is 58.3 ns. The
write side sees the flag fall at most two edges later and then holds for
four settle cycles, so it writes again from 58.3 + 6 x 20.833 = 183.3 ns
to 204.2 ns after the release. The first allowed word is written at least
11 x 20.833 = 229.2 ns after the release. After a write reset the write
side writes again from R + 8, and the first allowed word is written at
R + 12 or later.

A read reset that holds read_rst_n low for less than one afe_clk period
can fall between two edges, so the copy never shows it. The hold covers
that case. The write side had write_ack at 0, so the read clear waits for
write_ack, which rises at edge F + 2 when F is the first edge after the
reset. The read clear then ends 50 to 58.3 ns later, between F + 4 and
F + 5, the write side sees the flag fall after F + 6 and writes again from
F + 11. A word framed before the release was framed at F - 1 or earlier
and reaches the FIFO by F + 10, so none is delivered.


4. Timing and Latency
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

5. Storage without Reset
========================

The eight word flops have no reset. A word is selected by the read pointer
only after the write pointer that covers it has crossed, so an unwritten
word is never delivered.

6. Verification
===============

tb/unit/plrx_sample_fifo_tb.sv writes a numbered word every ten cycles at
48 MHz and reads at 120 MHz, and it counts each word as framed eleven
afe_clk edges before its write, as lane capture delivers it. After each
reset the first delivered word must be exactly the first word framed after
the release of both sides, the numbering must be continuous, and at least
ten words must arrive in the 400 cycles after the reset. The runs are
listed in this table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - Steady traffic
     - 22 words, no gap
   * - Write reset alone, six pulses of 0.7 ns to 37 ns in mid-traffic
     - Pass
   * - Read reset alone, six pulses of 0.3 ns to 26 ns in mid-traffic
     - Pass, including pulses shorter than one afe_clk period
   * - Read reset held 5 us while words arrive
     - Pass, no overflow reported
   * - Both resets overlapping
     - Pass
   * - Two read resets 30 cycles apart
     - Pass
   * - Write reset of 1 us, released after each of the ten write edges of a
       word
     - Pass
   * - Read reset of 1 us, released after each of the 25 read edges of a
       word
     - Pass
   * - Read reset of 0.3 ns, 0.5 ns after each of the ten write edges of a
       word, so the copy of read_rst_n never shows it
     - Pass
   * - Reader stopped for 3,000 cycles
     - 112 overflow pulses for 112 lost words
   * - test_mode raised
     - read_empty stays known

The bench passes in Verilator and in the four-state simulator. A copy of the
FIFO whose read pointer does not follow during a clear fails the bench at
the first write reset, so the check is seen to catch the fault of review
R1. The FIFO without the frame-time rule fails 13 of the 60 restarts (the
write reset released at edges 0 to 3 of a word, the read reset at edges 0
to 6, the fifth write reset and the overlapping resets), each time with
the last word framed before the release. With the limit at 8 instead of 9
the bench fails four restarts with that word, and with 10 it fails three
with the first word missing.

The top-level testbench was run with test=reset_core and test=reset_afe at
release_pair 0 to 9, and with all of its twelve standard runs, which pass.
The sweep results before and after the rule are listed in this table.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Run
     - Before
     - After
   * - reset_core, release_pair 0
     - Pass
     - Fail, word 1191 not delivered
   * - reset_core, release_pair 1
     - Fail, word 1191 delivered
     - Pass
   * - reset_core, release_pair 2 to 9
     - Pass
     - Pass
   * - reset_afe, release_pair 0, 8 and 9
     - Fail, word 1197 not delivered
     - Fail, unchanged
   * - reset_afe, release_pair 1 to 7
     - Pass
     - Pass

The four failures expect a word whose frame bit is taken before the
synchronized reset has risen, because the testbench counts from the
release at the port. With release_pair 0, rst_core_n rises 1.3 ns before
the frame edge of word 1191 and the core leaves reset 13.8 ns after it, at
the second clk_core edge, so the word is framed while the core is still in
reset. The FIFO used to deliver it only because its hold had ended before
the word was written. With afe_rst_n, release_pair 0 puts the frame edge
of word 1197 between the port release and the synchronized one, and with
8 and 9 the synchronized reset rises at that very edge, so lane capture
never sees the frame pair. In the run with 8 the release falls 5.6 ns
before the edge of period 9, not of period 8, because the testbench finds
period 8 already under way when it starts waiting for it.

7. Known Limits
===============

If a read reset shorter than three afe_clk periods ends while the write
side is still answering the previous clear, the read side can accept that
stale acknowledge. The pointers stay consistent, but up to two words
captured within about three afe_clk periods after the reset can be
delivered. A write reset that begins within a few cycles of the end of a
write clear can likewise let the full test use a read pointer for one word
before it has settled. Neither window was targeted by a simulation.

A read reset shorter than one afe_clk period that comes while the write
side still sees read_clearing from a previous clear is not covered by the
argument of section 3, because write_ack is still 1 and the read clear is
short. Words framed up to about two afe_clk periods before such a reset
can then be delivered. This case was not simulated either.

8. Size
=======

Generic synthesis with the slow-corner library gives 726 cells with 243
flops, 17,993 um2 before scan insertion. The 160 word flops and their
write-enable multiplexers are most of it. The frame-time rule adds six
flops (the copy of read_rst_n and the count) and 425 um2.
