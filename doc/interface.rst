..
   ===========================================================================
   interface.rst
   Ports, formats and registers of plrx
   ===========================================================================

===========================
Awaji-PLRX Block Interface
===========================

Awaji-PLRX receives three mains phases from an external AFE, decodes one
OFDM data stream per phase and sends the decoded bytes on a 32-bit
valid/ready stream. A 32-bit AHB-Lite slave gives access to configuration,
status, counters and the per-phase channel arrays. This document gives all
that can be seen at the block's ports, to the bit where the function is
fixed. Internal structure is described in the Awaji-PLRX Specification.


1. Ports
========

Every port is listed in the following table. Reset values hold while the
reset of the port's domain is asserted and until the first clock edge after
its release. The edge is the side of the die on which the pin is placed.

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 10 10 8 46

   * - Port
     - Dir
     - Width
     - Clock
     - Reset value
     - Edge
     - Function
   * - afe_clk
     - in
     - 1
     - (clock)
     - n/a
     - west
     - AFE forwarded clock, 48 MHz, both edges used
   * - afe_rst_n
     - in
     - 1
     - afe_clk
     - n/a
     - west
     - AFE domain reset, active low, asynchronous assertion
   * - afe_data
     - in
     - 3
     - afe_clk
     - n/a
     - west
     - One DDR data lane per phase, afe_data[p] carries phase p
   * - afe_frame
     - in
     - 1
     - afe_clk
     - n/a
     - west
     - DDR frame lane, high for the first bit pair of every word
   * - hclk
     - in
     - 1
     - (clock)
     - n/a
     - north
     - AHB clock, 64 MHz
   * - hresetn
     - in
     - 1
     - hclk
     - n/a
     - north
     - AHB reset, active low, released synchronously to hclk
   * - hsel
     - in
     - 1
     - hclk
     - n/a
     - north
     - Slave select
   * - haddr
     - in
     - 16
     - hclk
     - n/a
     - north
     - Byte address, word aligned
   * - htrans
     - in
     - 2
     - hclk
     - n/a
     - north
     - Transfer type
   * - hwrite
     - in
     - 1
     - hclk
     - n/a
     - north
     - Write when high
   * - hsize
     - in
     - 3
     - hclk
     - n/a
     - north
     - Transfer size, only 3'b010 (32 bits) is accepted
   * - hwdata
     - in
     - 32
     - hclk
     - n/a
     - north
     - Write data
   * - hready
     - in
     - 1
     - hclk
     - n/a
     - north
     - Previous transfer on the bus has completed
   * - hreadyout
     - out
     - 1
     - hclk
     - 1
     - north
     - Slave ready
   * - hrdata
     - out
     - 32
     - hclk
     - 0
     - north
     - Read data
   * - hresp
     - out
     - 1
     - hclk
     - 0
     - north
     - Response, 1 is ERROR
   * - irq
     - out
     - 1
     - hclk
     - 0
     - north
     - Interrupt request, active high level
   * - dec_data
     - out
     - 32
     - clk_core
     - 0
     - east
     - Decoded bytes, four per word
   * - dec_keep
     - out
     - 4
     - clk_core
     - 0
     - east
     - Byte i of the word is valid when dec_keep[i] is 1
   * - dec_phase
     - out
     - 2
     - clk_core
     - 0
     - east
     - Phase of the block
   * - dec_last
     - out
     - 1
     - clk_core
     - 0
     - east
     - Last word of a block
   * - dec_error
     - out
     - 1
     - clk_core
     - 0
     - east
     - Block could not be corrected
   * - dec_valid
     - out
     - 1
     - clk_core
     - 0
     - east
     - Stream word valid
   * - dec_ready
     - in
     - 1
     - clk_core
     - n/a
     - east
     - Sink ready
   * - clk_core
     - in
     - 1
     - (clock)
     - n/a
     - east
     - Core clock, 120 MHz, at the mouth of the east channel
   * - rst_core_n
     - in
     - 1
     - clk_core
     - n/a
     - east
     - Core reset, active low, asynchronous assertion
   * - scan_clk
     - in
     - 1
     - (clock)
     - n/a
     - east
     - Scan clock, 25 MHz, for shift and capture
   * - test_mode
     - in
     - 1
     - static
     - n/a
     - south
     - Selects scan_clk for every domain. 1 through a scan test, 0 in
       functional use
   * - scan_en
     - in
     - 1
     - scan_clk
     - n/a
     - south
     - Scan enable. 1 to shift, 0 at the capture edge and in functional
       use
   * - scan_in
     - in
     - 8
     - scan_clk
     - n/a
     - south
     - Scan chain inputs
   * - scan_out
     - out
     - 8
     - scan_clk
     - 0
     - south
     - Scan chain outputs

test_mode and scan_en must be 0 in functional operation. scan_out is tied
low in the RTL, and the scan ports are connected to the chains in the
layout flow. Their use in a scan test is given in section 12.


2. Clocks and Resets at the Ports
=================================

clk_core, afe_clk and hclk are mutually asynchronous. The following table
gives each reset and what is seen at the ports while it is asserted. The
internal effect of each reset is given in the Awaji-PLRX Specification,
section 2.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Seen at the ports while asserted and after release
   * - rst_core_n
     - dec_valid is 0 and dec_ready is ignored. Every AHB transfer (any
       address) gets the ERROR response and has no effect. A host request
       that the core side had completed before rst_core_n was asserted can
       still end with OKAY up to two clk_core and three hclk cycles after
       the assertion, its write done or its value read before the reset.
       Every transfer that ends later gets ERROR. AFE words are discarded.
       irq falls within three hclk cycles of the clearing of the interrupt
       status. Every register returns to its reset value. Channel RAM
       contents are kept, except a word that was being written when
       rst_core_n was asserted.
   * - afe_rst_n
     - AFE words are discarded in both domains. After release, delivery of
       samples restarts at the first whole word framed by afe_frame after
       both domains are out of reset. AHB access and the stream continue.
   * - hresetn
     - hreadyout is 1, hresp is 0 (OKAY), hrdata is 0 and irq is 0. No
       transfer is accepted. The core domain keeps running. The core side
       takes a write one hclk cycle after the slave passes it on, at the
       earliest at the end of the write's second data-phase cycle. A write
       that the core side had already taken is completed in full with the
       address and data of its transfer, and any other write is not done.
       An assertion at the edge where the core side would take a write has
       one of these two outcomes, never part of a write and never another
       write. The host cannot tell which, so software writes again any
       register whose last write met a bus reset. The first NONSEQ transfer
       in the cycle after release is accepted. Its data phase has wait
       states until the core side has completed a request left from before
       the reset, and a response to that request never passes for it. After
       release irq follows INT_STATUS and INT_ENABLE within three hclk
       cycles. At power-up rst_core_n is asserted together with hresetn.

The core reset is released through a two-stage synchronizer, so the core
logic leaves reset at the second clk_core edge after rst_core_n rises.
The stream and the AFE path work from the next cycle. The slave learns
that the core is out of reset through a two-stage synchronizer in hclk, so
AHB transfers get ERROR until at most two clk_core and three hclk cycles
after rst_core_n rises, and are served from then on. An AHB transfer in the
first hclk cycle after hresetn rises is served. While test_mode is 1 the
synchronized resets are held inactive. In a scan test the reset inputs are
held at 1 as well (section 12).


3. AFE Link
===========

3.1 Word and framing
--------------------

Each phase sends one 20-bit word per 4.8 MSPS sample, w[19:0] =
{gain[3:0], sample[15:0]}, where sample is two's complement. A word takes
ten afe_clk periods and is sent MSB first. In period j (j = 0 to 9) bit
w[19-2j] is on the lane at the rising edge of afe_clk and bit w[18-2j] at
the falling edge. afe_frame is 1 at both edges of period j = 0 of every
word and 0 at the other eight edges. All three data lanes are word aligned
to the one frame lane.

A word is delivered only if afe_frame was 1 at both edges of its period 0
and 0 at every other edge of the word. afe_frame at both edges of a later
period restarts the word there and drops the partial one. afe_frame at
only one edge of a period drops the word in progress, and no word is
delivered until the next period in which both edges carry afe_frame.

The gain code g tells the gain that the AFE applied. Codes 0 to 7 mean a
gain of 2^g (6.02 g dB). Codes 8 to 15 are treated as 7. The decimator
compensates the gain as x = sample * 2^(7-g), a 23-bit signed value, and
keeps floor(x / 32) in 18 bits, so at codes 3 to 7 the low g - 2 bits of
the sample are not used.

3.2 Pin timing
--------------

Every lane is center aligned to afe_clk. Data is valid from 3.0 ns before
to 3.0 ns after every edge at the pins. Each lane's pin-to-capture delay
lies within 0.5 ns of the clock's pin-to-capture delay, and the four lanes
lie within 0.3 ns of one another, at both corners.

3.3 Sample FIFOs
----------------

Each phase has an eight-word FIFO from afe_clk to clk_core. The decimator
takes one word per phase every 25 clk_core cycles on average, so the FIFO
does not fill in operation. A word that arrives while its FIFO is full is
discarded and sets fifo_overflow for the phase (section 10).


4. Decoded Stream
=================

4.1 Block format
----------------

A block is one RS(255,239) codeword. Its 239 data bytes leave in 60 words,
the parity bytes are not sent. Word w (w = 0 to 59) holds bytes 4w to
4w+3, with byte 4w in dec_data[7:0], byte 4w+1 in dec_data[15:8], and so
on. The stream fields are given in this table.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Field
     - Value
   * - dec_data
     - Bytes of the word. Bytes that dec_keep marks invalid are 0.
   * - dec_keep
     - 4'b1111 on words 0 to 58 and 4'b0111 on word 59.
   * - dec_phase
     - Phase of the block, the same on every word of the block.
   * - dec_last
     - 1 on word 59 only.
   * - dec_error
     - 1 on every word of a block that the RS decoder could not correct
       (more than 8 byte errors). The bytes of such a block are sent as
       they left the Viterbi decoder, uncorrected.
   * - dec_valid
     - 1 while a word is offered.

4.2 Handshake
-------------

A word is transferred at a rising edge of clk_core at which dec_valid and
dec_ready are both 1. While dec_valid is 1 and dec_ready is 0, dec_data,
dec_keep, dec_phase, dec_last and dec_error hold their values and dec_valid
stays 1. While dec_valid is 0 they keep the values of the last word
offered, or their reset values before the first word. dec_valid does not
depend combinationally on dec_ready. Words of
different blocks never interleave, and a partial block is never sent.

Blocks of one phase leave in frame order. Blocks of different phases leave
in the order in which their last soft value reached the deinterleaver, and
a testbench should check order only within a phase.

4.3 Back pressure and lost blocks
---------------------------------

Each phase holds two blocks at most (its two deinterleaver bank halves). If
dec_ready is held low so long that a phase has no free half when the first
soft value of its next block arrives, that whole block is dropped. Its
phase's lost-block counter (LOST_COUNT) is incremented and lost_block is set
in INT_STATUS. The equalizer keeps tracking and the frame goes on. A dropped
block counts toward frame_blocks. At 8PSK on every tone a phase completes a
block about every 5.3 symbols (1.24 ms), so a stall longer than about 1.0 ms
can lose a block.


5. Host Interface
=================

5.1 Transfers
-------------

The slave follows AHB-Lite for a single master. A transfer is taken when
hsel, hready and htrans[1] are 1. IDLE and BUSY transfers get a zero-wait
OKAY response. SEQ is treated as NONSEQ. Only 32-bit accesses (hsize =
3'b010) to word-aligned addresses are served. Any other size, an address
with haddr[1:0] not 0, an address that the map below does not name, and any
transfer while the core is in reset get the two-cycle ERROR response
(hreadyout 0 and hresp 1, then hreadyout 1 and hresp 1) and have no effect.

Every served transfer crosses to clk_core through the bridge and is
completed there before the slave answers, so a write's OKAY means that the
write has been done. The slave holds hreadyout at 0 meanwhile. With the
clocks at their nominal frequencies a register access takes about 8 to 14
hclk cycles, depending on the phase between the clocks and on whether the
previous handshake has returned to idle, and a channel array access takes
up to three clk_core cycles more for its slot. The number of wait states
is not fixed, and a testbench uses 64 hclk cycles as its time-out.

5.2 Access types
----------------

Each field has one of the access types in this table.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Type
     - Read
     - Write
   * - RW
     - Returns the stored value
     - Stores the value
   * - RO
     - Returns the current value
     - Ignored, OKAY response
   * - WO
     - Returns 0
     - Acts as described for the field
   * - W1C
     - Returns the stored value
     - A 1 clears the bit, a 0 leaves it
   * - RC
     - Returns the current count
     - Any write clears the count to 0

Reserved bits read 0 and ignore writes. A write to an RO register or a read
of a WO field still gets the OKAY response.


6. Register Map
===============

6.1 Address regions
-------------------

The 16-bit address space is divided as this table shows. An address outside
the named registers gets the ERROR response.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Addresses
     - Region
   * - 0x0000 to 0x006C
     - Global registers (section 6.2) and memory test registers (section
       6.5)
   * - 0x0100 to 0x0150
     - Phase registers, 0x20 bytes per phase (section 6.3)
   * - 0x4000 to 0x6FFC
     - Channel array window, 0x1000 bytes per phase (section 6.4)

6.2 Global registers
--------------------

The global registers are listed in this table.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 14 48

   * - Address
     - Name
     - Type
     - Reset
     - Contents
   * - 0x0000
     - ID
     - RO
     - 0x504C5258
     - Block identifier (ASCII "PLRX")
   * - 0x0004
     - HWCFG
     - RO
     - 0x00000010
     - [7:0] vit_acs, the number of add-compare-select units
   * - 0x0010
     - LOOP_GAIN
     - RW
     - 0x00000602
     - [3:0] loop_kp, [11:8] loop_ki
   * - 0x0014
     - LMS_STEP
     - RW
     - 0x00000603
     - [3:0] lms_step_train, [11:8] lms_step_data
   * - 0x0020
     - STATUS
     - RO
     - 0x00000000
     - Phase states and sticky flags (table below)
   * - 0x0024
     - INT_STATUS
     - W1C
     - 0x00000000
     - Interrupt sources (section 10)
   * - 0x0028
     - INT_ENABLE
     - RW
     - 0x00000000
     - One enable per INT_STATUS bit, same positions
   * - 0x0030
     - BLOCK_COUNT
     - RC
     - 0x00000000
     - [15:0] codewords that the RS decoder finished, uncorrectable ones
       included (block_decoded), saturating
   * - 0x0034
     - CORRECTED_COUNT
     - RC
     - 0x00000000
     - [15:0] codewords with 1 to 8 corrected bytes (block_corrected),
       saturating
   * - 0x0038
     - UNCORRECTABLE_COUNT
     - RC
     - 0x00000000
     - [15:0] codewords not correctable (block_uncorrectable), saturating
   * - 0x0040
     - SWEEP_TONES
     - RC
     - 0x00000000
     - Tone slots of full sweeps, 768 a sweep, inactive tones included,
       saturating at 2^32 - 1
   * - 0x0044
     - SWEEP_CYCLES
     - RC
     - 0x00000000
     - Cycles of full sweeps, saturating at 2^32 - 1
   * - 0x0060
     - MBIST_CTRL
     - RW, WO
     - 0x03FF0000
     - Memory test control (section 6.5)
   * - 0x0064
     - MBIST_STATUS
     - RO
     - 0x00000000
     - Memory test status (section 6.5)
   * - 0x0068
     - MBIST_DIAG
     - RO
     - 0x00000000
     - First failing port, element and address (section 6.5)
   * - 0x006C
     - MBIST_CYCLES
     - RO
     - 0x00000000
     - [15:0] cycles of the memory test under way or the last one

The addresses 0x0048 to 0x005C are not mapped.

A full sweep is one in which all three phases had a symbol ready, as in
the sustained workload. Sweeps that serve one or two phases are not
counted. Both registers count the same cycles, one tone slot each, so
SWEEP_TONES divided by SWEEP_CYCLES is 1.0 by construction and does not show
a sweep that starts late or stalls. SWEEP_TONES grows by exactly 768 for
each full sweep. A write to either register clears both.

The loop and LMS fields are right-shift amounts (gain 2^-n), used as the
Awaji-PLRX Specification, section 4.4, describes. loop_kp is the
proportional shift and loop_ki the integral shift of the phase tracking
loop. lms_step_train is the LMS step shift during the two training symbols
and lms_step_data during data symbols. The equalizer uses the live values,
so software changes them while no phase is running. The loop is specified
only at the reset values (loop_kp 2, loop_ki 6, lms_step_train 3 and
lms_step_data 6), at which it follows the clock offsets that section 9
allows. Other values are not supported.

The fields of STATUS are given in this table. The sticky flags are the same
flops as the INT_STATUS bits of the same names, read here without clearing.

.. list-table::
   :header-rows: 1
   :widths: 12 24 64

   * - Bits
     - Field
     - Meaning
   * - [1:0]
     - phase0_state
     - {phase_running, phase_armed} of phase 0: 0 idle, 1 armed,
       2 running (3 does not occur)
   * - [3:2]
     - phase1_state
     - Same for phase 1
   * - [5:4]
     - phase2_state
     - Same for phase 2
   * - [10:8]
     - lost_block
     - Copy of INT_STATUS[6:4]
   * - [14:12]
     - fifo_overflow
     - Copy of INT_STATUS[10:8]
   * - [18:16]
     - deadline_miss
     - Copy of INT_STATUS[14:12]

A phase whose frame has ended reads running until the equalizer has
written back W for every symbol that the phase handed on. It then reads
idle, and the equalizer does not write its channel RAM again until the
phase is armed.

6.3 Phase registers
-------------------

Phase p (0 to 2) has five registers at 0x0100 + 0x20 p, listed in this
table. Offsets 0x14 to 0x1C of each phase block are not mapped.

.. list-table::
   :header-rows: 1
   :widths: 10 16 16 12 14 32

   * - Offset
     - Name
     - Bits
     - Type
     - Reset
     - Field
   * - 0x00
     - PHASE_CTRL
     - [0]
     - RW
     - 0
     - phase_enable
   * -
     -
     - [1]
     - WO
     - 0
     - arm (writing 1 arms the phase)
   * - 0x04
     - PHASE_TIMING
     - [15:0]
     - RW
     - 0x0000
     - start_offset, in decimated samples
   * -
     -
     - [23:16]
     - RW
     - 0x1E (30)
     - prefix_length, in decimated samples, 8 to 255 (least usable value
       in section 9)
   * -
     -
     - [31:24]
     - RW
     - 0x01
     - frame_blocks, blocks per frame, legal 1 to 255
   * - 0x08
     - LOST_COUNT
     - [15:0]
     - RC
     - 0x0000
     - Blocks dropped for want of a free half, saturating
   * - 0x0C
     - SAMPLE_FIRST
     - [19:0]
     - RO
     - 0x00000
     - The first AFE word that the phase's sample FIFO delivered after
       SAMPLE_COUNT was last cleared. It keeps its value until that word
       arrives.
   * - 0x10
     - SAMPLE_COUNT
     - [15:0]
     - RC
     - 0x0000
     - AFE words delivered by the phase's sample FIFO, saturating

A write of a prefix_length below 8 stores 8, and a write of frame_blocks 0
stores 1, so a read returns the value in use. PHASE_TIMING takes effect at
once. start_offset is used when an arm takes effect, prefix_length at the
start of every symbol period and frame_blocks at the end of every block.
A frame ends at the end of the block in which the blocks taken reach or pass
frame_blocks. A frame_blocks written mid-frame at or below the blocks already
taken therefore ends the frame at the end of the block under way, and a value
above them extends the frame to that count.

Writing 1 to arm while phase_enable is 1 (in the same write or before) and
the phase reads idle in STATUS moves the phase to armed. In every other
case the arm is ignored. Clearing phase_enable while the phase is armed
returns it to idle. Clearing it while the phase is running does not stop
the frame, which ends as usual, after which the phase stays idle. Section 9
gives the frame sequence.

6.4 Channel array window
------------------------

Each phase's channel RAM holds one 48-bit word per tone k (0 to 255). The
host reaches the three fields of the word at address 0x4000 + 0x1000 p +
0x10 k + 4 f, where f is the field number in this table. Offset 0xC of
every tone (f = 3) and the addresses 0x7000 to 0x7FFC are not mapped.

.. list-table::
   :header-rows: 1
   :widths: 8 14 10 12 56

   * - f
     - Name
     - Type
     - RAM bits
     - Read and write
   * - 0
     - TONE_MAP
     - RW
     - [47:40]
     - Read returns the map byte in [7:0], 0 above. Write stores hwdata[7:0]
       and changes no other RAM bit.
   * - 1
     - W_REAL
     - RW
     - [19:0]
     - Read returns W real sign-extended to 32 bits. Write stores
       hwdata[19:0] and changes no other RAM bit.
   * - 2
     - W_IMAG
     - RW
     - [39:20]
     - Read returns W imaginary sign-extended to 32 bits. Write stores
       hwdata[19:0] and changes no other RAM bit.

The channel RAM is not reset, so the host loads the map and W of every tone
of a phase before it arms the phase for the first time. The field number is
the chan_field code of the datapath (0 map, 1 W real, 2 W imaginary).


6.5 Memory test registers
-------------------------

The memory test of the Awaji-PLRX Specification, section 10.2, is run
through the registers in this section. Memory numbers m and port indices p
are those of that section: fft_ram0 to fft_ram2 are m = 0 to 2 with port B
at p = 10 to 12, channel_ram0 to channel_ram2 are m = 3 to 5,
deinterleave_ram0 to deinterleave_ram2 are m = 6 to 8, and survivor_ram is
m = 9. Port A of memory m is p = m.

The fields of MBIST_CTRL are given in this table.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 12 48

   * - Bits
     - Field
     - Type
     - Reset
     - Meaning
   * - [0]
     - start
     - WO
     - 0
     - Writing 1 starts a test with the fields of the same write
   * - [1]
     - check_enable
     - RW
     - 0
     - Check mode: the expected data of memory check_memory is inverted
   * - [7:4]
     - check_memory
     - RW
     - 0
     - Memory m whose expected data check mode inverts. 10 to 15 name no
       memory.
   * - [25:16]
     - memory_select
     - RW
     - 0x3FF
     - Bit m selects memory m for the test

The fields of MBIST_STATUS are given in this table.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Bits
     - Field
     - Meaning
   * - [0]
     - busy
     - A test is running
   * - [1]
     - done
     - A test has ended since the last start or rst_core_n
   * - [2]
     - pass
     - done is 1 and every fail bit is 0
   * - [28:16]
     - fail
     - Bit p is 1 when a read through port p returned a word other than
       the expected one during the test under way or the last one

The fields of MBIST_DIAG are given in this table. They describe the first
failing read of the test. Where several ports fail first in one cycle,
the lowest port index is given.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Bits
     - Field
     - Meaning
   * - [31]
     - valid
     - A read has failed
   * - [27:24]
     - port
     - Port index p of the first failing read
   * - [19:16]
     - element
     - Element (0 to 13) of the first failing read
   * - [8:0]
     - address
     - Word address of the first failing read

A write of MBIST_CTRL with start 1 stores the fields and starts a test
only if no test runs, no phase is armed or running and no symbol or block
is left in the datapath. A symbol or block is left in the datapath from
the time its symbol is handed to the FFT until the last word of its block
has been accepted on the stream. Any other start is refused, as section 11
gives. Software that starts a test after a frame waits until the frame's
last block has left on the stream, or repeats the write until it is
served. The start clears
done, pass, fail, MBIST_DIAG and MBIST_CYCLES, and busy reads 1 from the
next cycle. The test takes exactly 24,581 clk_core cycles (204.8 us at
120 MHz) when memory_select names an fft_ram and 12,293 cycles (102.4 us)
when it does not, and MBIST_CYCLES then holds that figure. At the end
busy falls, done rises and INT_STATUS bit 17 (mbist_done) is set. The test
passes when pass is 1. Every selected memory that was tested holds
undefined data afterwards.

In check mode, with check_memory naming a selected memory m, that memory's
ports fail and no other's: fail bit m, and also bit 10 + m for an fft_ram,
pass 0, and MBIST_DIAG valid with port m, element 1 and address 0. Check
mode naming a memory that is not selected, or check_memory of 10 to 15,
changes nothing. Check mode shows a tester that the compare and fail path
of each memory work.

7. Channel Word and Tone Map
============================

The 48-bit channel word of tone k of phase p lies at address k of
channel_ram p, with the fields in this table.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Meaning
   * - [47]
     - active
     - 1 if the tone carries data (carrier mask)
   * - [46:45]
     - modulation
     - 0 BPSK, 1 QPSK, 2 8PSK, 3 treated as inactive
   * - [44:40]
     - weight
     - Soft-value scale 0 to 31, 16 is unity
   * - [39:20]
     - W imaginary
     - Signed Q6.14 (1.0 = 16384)
   * - [19:0]
     - W real
     - Signed Q6.14

The equalized value of tone k is Z[k] = W[k] Y[k] / 2^14, where Y[k] is the
FFT output, the DFT of the symbol's 256 decimator outputs divided by 8. Z is
rounded and saturated to +-8191 on each part. W is chosen so that a
transmitted constellation point of unit magnitude gives Z[k] of magnitude
2048. The equalizer adapts W on every active tone and writes back only bits
[39:0]. A tone that is inactive, or has modulation 3, gives no soft
values, and its W is neither used nor changed.

For an OFDM frame on 193 tones whose AFE samples have an rms of 6000 and a
flat channel, the magnitude of Y[k] is about 9,760 at gain code 0 and
halves with each step of the code, so W is about 0.21 at code 0, 3.4 at
code 4 and 27 at code 7. At code 7, W stays within its range while the
samples have an rms of about 5,000 or more. W is loaded close to
2048 / Y[k] for the expected channel. A W far from it is not corrected
within the two training symbols, because Z saturates at about four times
2048 and the update at lms_step_train 3 reduces W by at most one quarter
per symbol.


8. Modulation, Training and Coding
==================================

8.1 Tones and sweep order
-------------------------

Tone k is FFT bin k. Bins 0 to 127 are positive frequencies and bins 128
to 255 negative. A sweep visits the tones in frequency order, so sweep
position t (0 to 255) is bin (t + 128) mod 256. Soft values, training bits
and the interleaver's arrival positions all follow sweep position order.

8.2 Constellations
------------------

Bits of a tone are sent in the order b0, b1, b2 and enter the soft stream
in that order. Points are given at unit magnitude. The mappings are given in
this table.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Modulation
     - Point
   * - BPSK
     - 1 - 2 b0 (real)
   * - QPSK
     - ((1 - 2 b0) + j (1 - 2 b1)) / sqrt(2)
   * - 8PSK
     - exp(j m pi / 4), with m from (b0 b1 b2): 000 0, 001 1, 011 2, 010 3,
       110 4, 111 5, 101 6, 100 7

8.3 Soft values
---------------

A soft value is 4-bit two's complement from -7 to +7. A positive value
means that bit 0 is the more likely, and 0 carries no information. The code
-8 is not produced. The tone's weight scales its soft values (16 is unity)
before saturation to +-7. A block whose soft values are all 0 comes out as
the all-zero codeword with dec_error 0.

8.4 Training symbols
--------------------

Symbols 0 and 1 of every frame are training symbols and give no soft
values. Every active tone carries a QPSK point whose bits come from PRBS9,
b[n] = b[n-5] xor b[n-9], restarted at the start of each training symbol
with b[-9] to b[-1] all 1. Sweep position t takes b0 = b[2t] and b1 =
b[2t+1], and the sequence advances at every position, whether the tone is
active or not. The first 16 bits are 0000 0111 1011 1110.

8.5 Reed-Solomon code
---------------------

A block is one RS(255,239) codeword over GF(256) with the primitive
polynomial x^8 + x^4 + x^3 + x^2 + 1 and the generator g(x) = (x -
alpha^0)(x - alpha^1) ... (x - alpha^15), alpha = 0x02. The code is
systematic: bytes 0 to 238 are data and bytes 239 to 254 are parity. Byte j
is the coefficient of x^(254-j), and the parity bytes are the remainder of
x^16 m(x) divided by g(x). The decoder corrects up to 8 byte errors.

8.6 Convolutional code
----------------------

The codeword's bits enter the encoder MSB first, byte 0 first, followed by
six zero tail bits, 2,046 input bits in all. The code has K = 7 and rate 1/2
and starts in state 0. With u[n] the current input bit, the coded bits are

   c0 = u[n] xor u[n-1] xor u[n-2] xor u[n-3] xor u[n-6]  (171 octal)

   c1 = u[n] xor u[n-2] xor u[n-3] xor u[n-5] xor u[n-6]  (133 octal)

sent c0 then c1 for every input bit, which gives coded bits c = 0 to 4091.

8.7 Interleaver
---------------

Arrival positions count a frame's data-symbol soft values in order of
symbol, sweep position and bit (b0, b1, b2), over active tones. Block b of
the frame takes arrival positions 4092 b to 4092 b + 4091. Coded bit c of
the block sits at arrival position

   a = (c mod 66) * 62 + (c div 66)

which is a 62 by 66 block interleaver. After the last block of the frame
the remaining soft values of that symbol are padding and are discarded.


9. Symbol and Frame Timing
==========================

The decimator makes one complex sample per phase every 100 clk_core cycles
(1.2 MSPS). It mixes by exp(-j pi n / 4), where n counts the phase's words
from the first word delivered after reset, and decimates by 4. Decimated
sample m is the filter output taken when word 4m + 3 arrives.

A frame of phase p runs as follows:

#. The host loads the phase's channel array and PHASE_TIMING, sets
   phase_enable and writes arm. The phase is armed.
#. The decimator counts start_offset decimated samples from the first
   sample after the arm took effect. The next sample begins symbol 0 and
   the phase is running.
#. Each symbol period lasts 256 + prefix_length - 8 samples (278 at the
   reset value). The first prefix_length - 8 samples are skipped and the
   next 256 are transformed.
#. Symbols 0 and 1 are training symbols. Data symbols follow.
#. When the deinterleaver has taken frame_blocks blocks (or more, after a
   lower frame_blocks was written mid-frame), frame_done is set.
   The decimator stops at the end of its current symbol period. The
   symbol of that period is not transformed, so it gives no soft values
   and no W update, and the rest of the frame's soft values are
   discarded. The phase becomes idle when the symbols that it handed on
   before have been equalized, which is normally already the case at the
   end of that period. From then on W of the phase does not change, and
   the phase can be armed again in the next cycle.

A bench that wants a fixed relation between AFE words and symbols arms the
phase before the phase's first word arrives after reset. Sample 0 is then
the filter output at word 3, and symbol 0 begins with sample start_offset.

The transformed window starts 8 samples before the end of the cyclic
prefix, and the decimator filter (65 taps at 4.8 MSPS) reaches 8 decimated
samples to each side of a sample. A frame therefore decodes from
prefix_length 16 plus the channel's delay spread in decimated samples (one
sample is 0.833 us). Below that the window takes in the previous symbol, and
at prefix_length 8 an 8PSK frame fails even without delay spread. The
filter's outer taps still carry a little of the previous symbol at 16, and
the reference model keeps full margin for 8PSK from 20 plus the delay
spread.

Clock offset between a meter and the concentrator must keep the symbol
inside the cyclic prefix over the frame. It appears as a phase slope across
the tones, which the tracking loop follows.


10. Interrupts and Status
=========================

INT_STATUS holds one sticky bit per source, listed in this table. An event
sets its bit. A 1 written to the bit clears it. irq is 1 while any bit of
INT_STATUS & INT_ENABLE is 1. The level is formed in clk_core and
synchronized to hclk, so irq follows a change within three hclk cycles
after the clk_core edge that made it.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Bits
     - Name
     - Set by
   * - [2:0]
     - frame_done
     - frame_done of phase p (bit p): the frame's last block has reached
       the deinterleaver
   * - [6:4]
     - lost_block
     - A block of phase p was dropped (section 4.3)
   * - [10:8]
     - fifo_overflow
     - A word of phase p arrived at a full sample FIFO and was discarded
   * - [14:12]
     - deadline_miss
     - The decimator began to refill a half of fft_ram p whose symbol had
       not been equalized and written back in full. That symbol is lost and
       the frame's blocks are likely to fail. It does not occur with legal
       settings.
   * - [16]
     - uncorrectable
     - The RS decoder found a codeword it could not correct
   * - [17]
     - mbist_done
     - A memory test has ended (section 6.5)

BLOCK_COUNT, CORRECTED_COUNT and UNCORRECTABLE_COUNT count once per
codeword when the RS decoder has finished it, no later than the cycle in
which the block's last word is accepted on the stream. A block dropped for
want of a free half is counted in LOST_COUNT and in none of these three.


11. Requests That Meet
======================

Where requests can meet on one address or resource, the outcome is given in
this table. Internal resources are listed too, because their outcome is
visible in the data.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Requests
     - Outcome
   * - Host and equalizer on one channel RAM word
     - Each channel RAM gives the equalizer's read, its write-back and the
       host one cycle each in a fixed three-cycle rotation, so the host
       waits at most three clk_core cycles. The equalizer writes back only
       W, and a host map write changes only the map byte, so a map write
       is never lost. A host W write during a sweep of that phase can be
       overwritten by the sweep's write-back of the same tone (the later
       write wins). Software writes W only while the phase is idle. The
       equalizer does not write W of an idle phase, so every W written
       then reads back as written.
   * - Host read of a word during a sweep
     - Returns the value in the RAM at the host slot. A W read during a
       sweep can return a value from before or after that tone's update.
   * - FFT, decimator and equalizer on one fft_ram
     - Decimator writes use port A and equalizer reads use port B. Both
       take precedence over the FFT, which stalls for every cycle in which
       either of them uses the macro. The decimator fills one half while
       the FFT and then the equalizer work on the other. A decimator write
       and an equalizer read can meet on the same half only if a sweep
       misses its deadline, which sets deadline_miss.
   * - Packing, Viterbi decoder, copy and RS decoder on one bank
     - The packing write of a completed word takes the bank in the next
       cycle. The remaining cycles go, in this order of precedence, to the
       Viterbi decoder's reads, the copy of decoded bits into the half and
       the RS decoder's reads (syndrome pass, then the output pass that
       feeds the stream). Packing fills one half while the others use the
       other half, and the Viterbi decoder, the copy and the RS decoder take
       that half in turn.
   * - rst_core_n against an AHB transfer
     - A request that the core side had completed before the assertion can
       end with OKAY up to two clk_core and three hclk cycles after it, its
       write done or its value read before the reset. Every transfer that
       ends later gets ERROR. A request that ends with ERROR may or may not
       have been done, and the registers are reset either way.
   * - rst_core_n against a stream transfer
     - dec_valid falls with the reset. The block in progress is lost and
       not counted.
   * - afe_rst_n against an AFE word
     - The word is discarded. Running frames receive no samples during the
       reset, so their symbol timing slips and their blocks will in general
       be uncorrectable. Software re-arms the phases after an AFE reset.
   * - hresetn against an AHB transfer
     - The transfer is dropped by the slave. A write is done in full or not
       at all, as section 2 gives, and no other write is done.
   * - Two hosts
     - AHB-Lite has one master, so no two host requests meet. The slave
       takes one transfer at a time.
   * - Arm while armed or running
     - Ignored. The frame in progress is not changed. This includes a phase
       whose frame has ended and which still reads running (section 6.2).
   * - Arm and clearing phase_enable in one write
     - Ignored, because the arm needs phase_enable to be 1.
   * - Host write to a counter and an increment in the same cycle
     - The clear wins and the increment is lost.
   * - Host W1C and a new event on the same INT_STATUS bit in one cycle
     - The event wins and the bit stays 1.
   * - Counter at 0xFFFF and a new event
     - The counter stays at 0xFFFF.
   * - Events of two phases in one cycle
     - Each sets its own bit and counter. Both are kept.
   * - MBIST_CTRL write while a memory test runs
     - ERROR response and no effect, whatever the value. The test goes on
       and its length does not change.
   * - MBIST_CTRL start while a phase is armed or running, or while a
       symbol or block is left in the datapath (section 6.5)
     - ERROR response and no effect. No field is stored and no test starts.
       A block that waits for dec_ready keeps every start refused until the
       sink has taken it.
   * - PHASE_CTRL write with arm (bit 1) set while a memory test runs
     - ERROR response and no effect. phase_enable keeps its value and the
       phase stays idle. A PHASE_CTRL write with bit 1 at 0 is served as
       usual.
   * - Channel array access while a memory test runs
     - ERROR response and no effect, for reads and writes alike.
   * - Other register accesses while a memory test runs
     - Served as usual, so MBIST_STATUS can be polled.
   * - rst_core_n during a memory test
     - The test stops. MBIST_CTRL, MBIST_STATUS, MBIST_DIAG and
       MBIST_CYCLES return to their reset values, and every memory returns
       to the datapath. Memory contents are undefined.
   * - hresetn or afe_rst_n during a memory test
     - No effect on the test.
   * - A phase armed after a memory test
     - The tone maps and W hold undefined values after the test, so the
       host writes the map and W of every tone of the phase first.


12. Scan Test
=============

12.1 Port levels
----------------

While test_mode is 1 the root multiplexers pass scan_clk to every register
of the three domains, and the block is tested with stuck-at scan patterns.
A pattern is shifted in with scan_en at 1, captured by one scan_clk pulse
with scan_en at 0, and shifted out while the next pattern is shifted in.
The levels that the tester applies are given in this table.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Port
     - Shift
     - Capture cycle
   * - test_mode
     - 1
     - 1
   * - scan_en
     - 1
     - 0
   * - rst_core_n, afe_rst_n, hresetn
     - 1
     - 1
   * - clk_core, afe_clk, hclk
     - 0
     - 0
   * - scan_clk
     - One pulse per shift, 40 ns period
     - One pulse, 40 ns after the last shift edge
   * - scan_in
     - Chain data
     - Held
   * - Other inputs
     - Held
     - The pattern's values
   * - scan_out
     - Chain data
     - The last flop of each chain

The reset inputs clear the reset synchronizers and the hclk logic directly,
and those flops are on the chains, so a reset at 0 would stop them
shifting. Every reset input is therefore held at 1 for the whole test. The
number of shift pulses of each chain is given in the Awaji-PLRX Integration
Notes, section 4.1.

12.2 Timing at the pins
-----------------------

The timing of a scan test is counted from each rising edge of scan_clk as
it reaches the registers, at the mean delay from the scan_clk pin to the
register clock pins in test mode. The Integration Notes, section 3, give
that mean for each corner. The capture edge is the rising edge one period
after the last shift edge. The windows that the tester must keep are given
in this table.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Signal
     - Timing
   * - scan_en falling
     - 0 to 10.0 ns after the last shift edge, one period ahead of the
       capture edge, so scan_en is 0 from at least 30.0 ns before it
   * - scan_en rising
     - 0 to 10.0 ns after the capture edge, one period ahead of the next
       shift edge, so scan_en is 1 from at least 30.0 ns before it
   * - scan_in and the other inputs
     - Change 0 to 10.0 ns after a rising edge and hold until the next one
   * - scan_out and the other outputs
     - Valid from 30.0 ns after a rising edge until the next rising edge

At the pins every window is moved by the mean arrival, which differs
between the corners. A tester that serves both corners changes an input no
earlier than the slow corner's mean arrival and no later than 10.0 ns after
the fast corner's, and strobes an output no earlier than 30.0 ns after the
slow corner's mean arrival and no later than 40.0 ns after the fast
corner's.

scan_en falls in the high phase of the last shift pulse, so the four
falling-edge lane capture flops take the lane values at the falling edge of
that pulse, half a period before the capture edge, and shift again from the
falling edge of the capture pulse (Awaji-PLRX Specification, section 10.4).
