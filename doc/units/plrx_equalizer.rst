..
   ===========================================================================
   plrx_equalizer.rst
   Equalizer unit notes
   ===========================================================================

===============
Equalizer Notes
===============

1. Design
=========

plrx_equalizer equalizes one tone per cycle for the three phases, which it
interleaves tone by tone. For every tone it multiplies the FFT output Y[k]
by the channel weight W[k], rotates the product by the phase that the
tracking loop holds for that phase, slices it, feeds the phase error back
into the loop and updates W[k] by a decision-directed LMS step. The rotated
value goes to the demapper with the tone map byte.

The tracking loop sits in its own module, plrx_equalizer_ring. It closes in
exactly three registered stages (rotate, slice and phase detect, loop filter
and phasor lookup), so the state of phase p leaves the loop-filter stage in
the cycle before phase p's next tone enters the rotate stage. The ring
carries the phasor (cosine and sine of the tracked phase) that the
loop-filter stage looks up, so the rotate stage holds only the complex
multiply. Everything else, W[k]·Y[k] and the LMS update included, is
pipelined outside the ring.

The unit instantiates channel_ram0, channel_ram1 and channel_ram2
(plrx_sram_1p_256x48), one per phase, and u_ring (plrx_equalizer_ring).

2. Ports
========

The ports are those of rtl/plrx.sv. They are listed in this table. All are
synchronous to clk (clk_core).

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 52

   * - Port
     - Dir
     - Width
     - Meaning
   * - clk, rst_n, scan_en
     - in
     - 1
     - Core clock, synchronized reset, scan shift (macros off)
   * - xform_valid, xform_phase, xform_half, xform_kind
     - in
     - 1, 2, 1, 2
     - A transformed symbol waits in fft_ram[phase] half ``half``
   * - symbol_urgent
     - in
     - 3
     - The decimator starts to refill a waiting half within 800 cycles
   * - half_release
     - out
     - 3
     - Pulse in the write-back cycle of the phase's tone at position 255
   * - eq_read, eq_read_phase, eq_read_address
     - out
     - 1, 2, 9
     - Tone read, address {half, bin}
   * - eq_read_data
     - in
     - 32
     - {I, Q} of the tone, two cycles after eq_read
   * - cfg_phase_enable, phase_running
     - in
     - 3, 3
     - Phases that the sweep start waits for, if also running
   * - cfg_loop_kp, cfg_loop_ki
     - in
     - 4, 4
     - Proportional and integral shifts of the loop
   * - cfg_lms_step_train, cfg_lms_step_data
     - in
     - 4, 4
     - LMS step shifts for training and data symbols
   * - chan_request ... chan_write_data
     - in
     - 1, 1, 2, 8, 2, 20
     - Host access to a channel word field, held until chan_ack
   * - chan_ack, chan_read_data
     - out
     - 1, 20
     - End of the host access and its read data
   * - eq_valid ... eq_first_tone
     - out
     - 1, 2, 16, 16, 8, 2, 1
     - One equalized tone per served slot
   * - sweep_tone, sweep_cycle
     - out
     - 1, 1
     - Tone issued and sweep cycle, in sweeps that serve all three phases
   * - equalizer_busy
     - out
     - 1
     - Registered. A symbol waits or is swept, a tone is in the pipeline or
       a write-back is pending

3. Number Formats
=================

The formats are given in this table. Angles are unsigned fractions of a turn.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Quantity
     - Format
     - Scale
   * - Y[k] (eq_read_data)
     - 16-bit signed I and Q
     - FFT output, DFT / 8
   * - W[k]
     - 20-bit signed, Q6.14
     - 16384 = 1.0
   * - Z = W·Y (ring input)
     - 14-bit signed
     - round(W·Y / 2^14), limited to ±8191 from the full product width,
       unit circle 2048
   * - Phasor (cos, sin)
     - 11-bit register p
     - p + 0.5, unit 1024 (the multiplier takes 2p + 1, unit 2048)
   * - Rotated R, eq_real, eq_imag
     - 15-bit signed, sign-extended to 16
     - unit circle 2048
   * - Tracked phase, slope
     - 16-bit, modulo 2^16
     - 2^16 = one turn, slope per tone
   * - Phase error e
     - 20-bit signed
     - phase units, about 5.09 per unit of Im(R·conj(D)) / 2048

The phasor register holds p and stands for p + 0.5, so the sign of a table
entry changes by inverting its bits and needs no carry. The quarter-wave
table holds floor(1024 sin(2π(j + 0.5)/512)) for j = 0..127, limited to
1023, and is addressed by bits 15:7 of the phase. The half-step offset of
the table (0.35 degree) is a constant phase that the loop absorbs.

4. Sweep
========

4.1 Start rule
--------------

A phase is waiting when its oldest transformed symbol has not been swept.
Up to two symbols per phase are queued in arrival order. A sweep starts on
a cycle with slot counter 2, when no sweep runs or the running one ends in
that cycle, and when either of these holds:

- every phase that is enabled in cfg_phase_enable and running
  (phase_running) is waiting, and one phase at least is waiting;
- a waiting phase has symbol_urgent.

At the start the oldest symbol of every waiting phase is taken from its
queue, and cfg_loop_kp, cfg_loop_ki and both LMS shifts are sampled for the
whole sweep.

sweep_tone and sweep_cycle count for the throughput figure. They follow
the issued tone and the running sweep, but only in sweeps whose start took
a symbol of every phase.

4.2 Schedule
------------

A sweep lasts 768 cycles. Cycle n issues phase n mod 3 at position
t = n div 3, bin (t + 128) mod 256. A free-running slot counter counts
0, 1, 2, and a sweep starts on slot 0, so phase p always reads in slot p.
A phase without a symbol in the sweep leaves its slots empty, issues no
read and passes its loop state unchanged.

Each channel RAM has three accesses per tone, as this table shows.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Slot
     - Access to channel_ram p
   * - p
     - Equalizer read of W[k] and the tone map, with the FFT read
   * - p + 1 (mod 3)
     - Write-back of W[k], 13 cycles after its read, through the bit mask
       on bits 39:0
   * - p + 2 (mod 3)
     - Host access

4.3 Pipeline
------------

The pipeline is listed in this table, in cycles after the read.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Work
   * - 0
     - eq_read and the channel RAM read
   * - 2
     - Y and the channel word leave the wrapper flops and are captured
   * - 3
     - Four products of W and Y
   * - 4
     - Complex sums, rounding constant added
   * - 5
     - Scaling by 2^-14, limit to ±8191 (ring input Z)
   * - 6
     - Ring, rotate: R = Z·conj(phasor)
   * - 7
     - Ring, slice and phase detect; output register; diagonal terms of
       the LMS error scaled by 181/256
   * - 8
     - Ring, loop filter and phasor lookup; eq_valid and its fields; LMS
       relative error selected by the decision and limited
   * - 9, 10
     - LMS products and complex sums
   * - 11
     - Shift by 11 + step, add to W, limit to ±524287
   * - 12
     - Write-back register, RAM write in cycle 13

eq_valid therefore follows eq_read by 8 cycles. half_release[p] pulses 13
cycles after the read of position 255 of phase p, with that tone's RAM
write, so a phase's W is final once its halves are released.

5. Tracking Loop
================

5.1 Slicing and phase detection
-------------------------------

The decision is a point index m of exp(jmπ/4). BPSK takes m = 0 or 4 from
the sign of the real part, QPSK takes the quadrant (m = 1, 3, 5, 7), and
8PSK takes the nearest of eight points, using tan(22.5°) = 106/256 for the
axis sectors. Training symbols (kinds 0 and 1) use the PRBS9 reference
point instead. The PRBS9 register restarts at 0x1FF on every sweep, and
position t takes two steps, b0 then b1 (new bit = r[8] xor r[4], shifted in
at r[0]), which select ((1 - 2b0) + j(1 - 2b1))/√2.

The phase error is Im(R·exp(-jmπ/4)) in phase units: 5 times the axis
component for even m and 4 times the difference of the components for odd
m. A tone updates the loop only when it is active, its modulation is not 3
and its weight is 8 or more. The four candidate terms are shifted by
cfg_loop_kp and cfg_loop_ki, and each candidate's phase step e_p + e_i is
summed, before the point is known, so the slicer and this arithmetic work
side by side. The selected step and e_i are negated by inverting bits,
which reads one unit (0.006 degree) low.

5.2 Loop filter
---------------

With e_p = e >>> kp and e_i = e >>> ki, every tone of a served symbol
updates its phase's state as follows, where S is the sum of the slopes
after their update at positions 128 to 254 of the sweep:

- slope: ν ← ν + e_i;
- phase, tones 0 to 254: θ ← θ + ν + e_i + e_p;
- phase, tone 255: θ ← θ - ν - 2S + e_p;
- sum: S ← S + ν + e_i at positions 128 to 254, S ← 0 at position 255.

The slice stage registers the phase step (e_p + e_i, or e_p alone on tone
255) and e_i, so the loop-filter stage adds two words before its table. S
travels around the ring with θ and ν. The loop-filter stage adds the new
slope to it beside the phase path, and the slice stage of tone 255 forms
-ν - 2S where the other tones take ν. An inactive tone has e = 0, so the
phase advances by the slope alone. The first tone of a first training
symbol (kind 0) starts from θ = 0, ν = 0, S = 0. The loop-filter stage sees
the next slot of the same phase one stage ahead and loads this start state
there, so the rotate stage needs no multiplexer.

The last-tone rule takes back the phase that the slope added over the
sweep, measured by the upper half of the sweep, so the next sweep starts
near the phase that its lowest tone had one symbol earlier. Two other forms
were tried. Subtracting the sum of the slopes over the whole sweep undid
the corrections of the start phase, because the loop corrects a phase step
mainly through an excursion of the slope. Under the unit testbench's timing
drift it gave 3,193 wrong decisions in six data symbols. Setting the phase
back by 255 times the last slope passed the unit testbench, which has no
noise, but carries that slope's noise 255 times. With the generated cases
of the top-level testbench it moved the start phase of a sweep by up to 90
degrees (mixed_maps, slope -0.41 degree per tone after the first training
symbol), so offset_phases, mixed_maps and stall were uncorrectable. With
the rule above the unit testbench has no wrong decision and a worst error
of 15.5 degrees, and every case of the top-level testbench decodes.

5.3 Ring timing
---------------

The ring alone met 8.333 ns at the slow corner after placement in its first
form. In the first synthesis of the whole block its stages missed by about
1.05 ns, so the phase-step sum was moved from the loop-filter stage into the
slice stage and the diagonal scaling of the LMS error into cycle 7. The unit
was then synthesized alone at the slow corner, against clk_core at 8.333 ns
with 0.25 ns uncertainty and 5% late derate. The worst slack per group is
given in this table, in ns, for the synthesis settings of the block and
for the same settings with the aim of synthesis at 0.85 of the period.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Registers
     - Before
     - After
     - Before, aim 0.85
     - After, aim 0.85
   * - Rotate (rotated_real, rotated_imag)
     - -0.557
     - -0.526
     - +0.699
     - +0.839
   * - Slice (step, integral)
     - -0.334
     - -0.349
     - +0.738
     - +0.845
   * - Loop filter (phasor_cos, phasor_sin)
     - -0.606
     - -0.884
     - +0.786
     - +0.825
   * - LMS error (error_real, error_imag)
     - -0.646
     - +0.991
     - +0.687
     - +1.271

The block's settings aim at the whole period by the estimate of synthesis,
and synthesis spends the time left on area, so the ring's arithmetic is
built slower than it can be and its slack at these settings does not follow
its depth. The error path, which is now short, has slack at both settings.

The slope sum of the last-tone rule (section 5.2) adds 48 flip-flops and
about 250 cells. The unit was synthesized again with it, with the results
in this table, in ns.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Registers
     - Block settings
     - Aim 0.85
   * - Rotate (rotated_real, rotated_imag)
     - -0.646
     - +0.655
   * - Slice (slice_step)
     - -0.323
     - +0.795
   * - Loop filter (phasor_cos, phasor_sin)
     - -0.254
     - +0.640
   * - Slope sum (loop_sum)
     - +1.120
     - +1.996

No unit synthesis was placed.

6. LMS Update
=============

The update uses the relative error of the rotated value against the
decision D, which lies on the 2048 circle:

W ← W + 2^-step · W · (1 - R/D)

with step = cfg_lms_step_train on training symbols and cfg_lms_step_data on
data symbols. R/D is Q/2048 with Q = R·exp(-jmπ/4), so 2048(1 - R/D) =
(2048 - Q_re) - jQ_im, limited to ±4095, and the rotation by a multiple of
45 degrees uses 181/256 for 1/√2. To first order this equals the
zero-forcing form W·(D/R - 1) without a divider. Only active tones are
written back, and only bits 39:0.

7. Host Access
==============

A request is served in the host slot of channel_ram[chan_phase], which comes
within three cycles. chan_ack pulses two cycles later with the read data
(the field given in the table below, zero-extended for the map). A write
changes only its field through the bit mask, so a map write during a sweep
survives the write-back of the same tone. A W write between the
equalizer's read and write-back of that tone is overwritten by the
write-back. chan_phase = 3 is never served.

The fields are given in this table.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - chan_field
     - Word bits
     - chan_read_data
   * - FIELD_MAP (0)
     - 47:40
     - {12'd0, map}
   * - FIELD_W_REAL (1)
     - 19:0
     - W real
   * - FIELD_W_IMAG (2)
     - 39:20
     - W imaginary
   * - 3
     - none
     - 0

8. Resets and Registers
=======================

Control registers (slot counter, queues, sweep state, settings, PRBS, slot
descriptors, ring state, outputs, write-back command, host handshake) have
the asynchronous reset. The datapath registers (Y, W and map copies,
products, sums, LMS terms) have none, because every value is written by
the slot it belongs to before a valid flag uses it. The unit has no clock
gate. Its datapath is busy for 781 of every 27,800 cycles, so gating it
between sweeps would save switching. The ring must then stop for a
multiple of three cycles, to keep each phase's state in step with the slot
counter.

9. Verification
===============

tb/unit/plrx_equalizer_tb.sv runs a frame of eight symbols on three aligned
phases (phase 0 8PSK, phase 1 QPSK, phase 2 a mix of masked, BPSK, QPSK at
weight 4 and 8PSK tones). The channel adds a phase slope across the tones
that grows by 0.05 degree per tone every symbol, to 90 degrees across the
band, and W starts as the inverse of the first symbol's channel in Q6.14,
written through the host port. The bench checks that every data tone is decided
correctly and that every field of every eq_valid record is right. It also
checks 256 records and one half_release per phase and symbol, and that each
channel RAM access uses its slot. It writes a map byte between a tone's read
and its write-back and reads it back after the sweep. It checks that an
active tone's W was adapted (real or imaginary part) and a masked tone's W
was not. It checks that 768 tones take 768 cycles, that sweep_tone and
sweep_cycle count exactly the sweeps of all three phases, that a lone
symbol waits while the other phases are enabled and running and starts on
symbol_urgent, and that it starts at once when they are not running. The bench passes in
Verilator and in the four-state simulator (seed 1).

Not covered by the bench: noise, a host W write during a sweep, a frame
restart in the middle of a running loop, two queued symbols of one phase,
the effect of the one's-complement and truncation biases over long frames,
and bit agreement with the reference model, whose loop has the same rules
but an exact angle detector and floating-point arithmetic.
