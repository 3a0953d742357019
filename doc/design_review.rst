..
   ===========================================================================
   design_review.rst
   Faults found in the plan and their fixes
   ===========================================================================

==========================
Awaji-PLRX Design Review
==========================

1. Findings
===========

The plan was reviewed before design work by working concrete cases through
it. Findings R1 to R12 come from that review, and S1 to S6 from a second
reading of the plan that worked timing drift, memory schedules and resets
step by step. Every finding below held for the plan as written, and the
plan was changed as the fix column says. The fixes are rules of the
Awaji-PLRX Block Specification and the Block Interface.

The findings are listed in this table. Each covering test or run
named below has been run, with the result given. Bench runs are named by their plusargs.
Since release 1.1, test=reset_core and test=reset_afe run one after the
other, with every check they had, as test=resets.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - afe_rst_n alone resets a FIFO's write pointer while the read
       pointer stays put, so the read side sees 15 words in an 8-word FIFO.
       rst_core_n alone lets the write side keep 8 stale words.
     - Either reset clears the whole FIFO, each side synchronously in its
       own domain. Delivery restarts at the first whole framed word after
       both sides are out of reset.
     - test=reset_afe and test=reset_core (pass, releases at all ten
       periods of a word, sign-off run bcm). test=reset_core failed at its
       release in period 9 until commit e4e77af, because the FIFO took the
       word framed 18 ns after rst_core_n rose (testbench notes section
       6.1)
   * - R2
     - high
     - An AHB read during a long core reset stalls the bus for the whole
       reset. hresetn in mid-handshake can clear held address and data
       after the core has sampled them, giving a write of 0 to address 0.
     - A synchronized core-ready flag makes the slave answer ERROR and
       start nothing. Held address and data have no reset, and the core
       side completes its handshake (S4).
     - test=reset_core, test=reset_ahb at four clock ratios (pass,
       sign-off run bcm)
   * - R3
     - high
     - With hresetn through a synchronizer, a NONSEQ write in the first
       cycle after reset completes with OKAY but does nothing.
     - hresetn resets the hclk logic directly, timed as an hclk input with
       the 7.0 ns budget, and is synchronized only into clk_core.
     - test=reset_ahb at the nominal clocks, with clk_core at 30 MHz
       against hclk at 64 MHz, with hclk at 16 MHz and with both clocks
       slow, and test=reset_core (pass, sign-off run bcm). At 30 MHz
       against 64 MHz, 3 of 13 first transfers after hresetn ended with
       OKAY and no effect until commit f7f0ef5, because hresetn cut the
       bridge's handshake short (testbench notes section 6.1). Sign-off
       recovery and removal on hresetn (see runs/signoff_first.rst)
   * - R4
     - medium
     - dec_ready low for more than about 1.0 ms at 8PSK leaves no free
       bank half, so unsent bytes are overwritten or samples lost without
       record.
     - Whole-block drop with a per-phase lost-block counter, sticky bit
       and interrupt. No partial block, and dec_data holds while stalled.
     - test=stream_stall (pass)
   * - R5
     - medium
     - A read pointer crossing bounded at 20.833 ns can advance on
       consecutive 8.333 ns edges, so a skewed capture reads a code that is
       neither value and a full FIFO is overwritten.
     - Every crossing is bounded at 8.333 ns in both directions and
       excluded for hold.
     - Sign-off sdc, constrained and exceptions checks in func (pass in
       the early run on the placed layout, and in the whole run full3);
       crossings in run full3 (pass)
   * - R6
     - medium
     - Excluding same-edge pairs of the DDR link removes the one hold check
       that binds.
     - Same-edge pairs are excluded for setup only, opposite-edge pairs
       for hold only.
     - Sign-off slack at both corners, and the lane report's hold columns
       (pass on the first routed layout, worst hold 2.966 ns)
   * - R7
     - high
     - A rotate stage with a sine table and a 16-bit complex multiply
       needs about 9.6 ns at the slow corner against 8.333 ns.
     - The ring carries the phasor from the loop-filter stage. A polar
       loop with a CORDIC outside the ring is the fallback.
     - Run: ring alone at the slow corner (runs/ring_trial.rst), then the
       whole block placed with clk_core +0.816 ns (runs/place_full.rst)
   * - R8
     - high
     - With one FFT per 2,100 cycles, phases are never ready together,
       every sweep serves one phase and throughput falls to a third.
     - A sweep starts when every running phase is ready or the oldest
       ready symbol reaches its deadline. The workload aligns the phases.
     - test=workload (eq_tones_per_cycle 1.0), test=offset_phases (pass)
   * - R9
     - medium
     - At 8PSK a tone's three soft values straddle a bank word for tones 5
       and 10 of every 16, so one masked write per tone is impossible.
     - A 64-bit packing register per phase writes whole words and flushes
       at block end.
     - test=mixed_maps (pass)
   * - R10
     - medium
     - At VIT_ACS = 32 a step every two cycles needs more bank and
       survivor accesses than single-port macros give.
     - VIT_ACS is chosen nearest the planned size among values whose
       schedules sustain the step rate. The planned size is corrected
       rather than padded.
     - Run: first synthesis count for 8 and 16 (runs/vit_acs.rst). Slot
       tables in the specification, sections 4.8 and 5.2. Trellis rate
       measured by the Viterbi unit bench (4.00 cycles per step); the top
       bench does not measure it
   * - R11
     - high
     - With clk_core entering mid-south, the trunk detours round the macro
       wall, about 3,160 um, for 3.27 ns of insertion against 3.0 ns.
     - clk_core enters on the east edge at the channel mouth, with a
       hand-placed trunk, for about 2.4 ns.
     - Run: clock report on the first routed layout, slow corner:
       insertion 2.154 to 2.662 ns, skew 0.508 ns
   * - R12
     - medium
     - Row C1 with a west column and the channel fits a 2,150 um core with
       1.55 um to spare and fails below 0.638 mm2 of cells.
     - C1 starts at the west core edge and the east channel carries all
       traffic between the bands. The plan holds for a core of at least
       2,060 um, and the rows are split again below that.
     - Run: floorplan target script on the placed design (pass; core
       2,478.72 um wide)
   * - S1
     - high
     - After a drift of 0.25 decimated sample, the tone-to-tone loop ends a
       sweep about 90 degrees from where the next sweep's first tone
       needs it, so a whole 8PSK symbol decodes wrongly. Errors start at a
       drift of 0.06 sample.
     - Tones are swept in frequency order, and before each sweep's first
       tone the loop holds the phase it should have there: at the last
       tone of a sweep the phase is set back by twice the sum of the
       slope over the upper half of the band.
     - test=drift (pass, sign-off run bcm; 0.33 sample of drift over the
       frame)
   * - S2
     - high
     - Decoded bits must leave traceback long before the block's last
       soft value is read, but the plan stores them only in a half that
       has already been read, so the block cannot be decoded.
     - survivor_ram keeps a 192-word traceback window and 64 words of
       decoded bits, 32 per codeword. They are copied into the half after
       its last soft value is read.
     - test=workload, test=mixed_maps and every decoding run (pass)
   * - S3
     - high
     - A sweep that starts at its deadline, with other phases a symbol
       behind, reads tones 128 and 192 after the refill has overwritten
       their addresses with samples 1 and 3.
     - The deadline lies 800 cycles before the refill, covering the
       768-cycle sweep and the read pipeline. deadline_miss flags a
       refill of an unread half.
     - test=lagged_phases +lag=276 (pass), and deadline_miss checked 0
       in every run
   * - S4
     - high
     - hresetn clears the bridge's core-side strobe asynchronously near a
       clk_core edge, so a register stores a mixed value or a channel
       RAM's enables change in its setup window. afe_rst_n does the same
       to a FIFO read side.
     - A reset never clears another running domain's flops
       asynchronously. hresetn clears only the hclk side, the core side
       completes its handshake, and FIFO sides are cleared synchronously
       by synchronized copies, assertion included.
     - test=reset_ahb, test=reset_afe, test=reset_core (pass, sign-off
       run bcm, after the fixes that R1 and R3 give). Sign-off crossing
       check in the whole run full3 (pass)
   * - S5
     - high
     - With phases 26,000 cycles apart, a sweep reads one half of an
       fft_ram while the FFT fills both ports on the other half, and one
       of them gets wrong data.
     - Equalizer reads take port B, which decimator writes do not use,
       and stall the FFT for that cycle, as decimator writes do on port A.
     - test=lagged_phases +lag=260 (pass)
   * - S6
     - medium
     - The equalizer writes back the whole word it read, so a host map
       update made between its read and write-back is lost without an
       error.
     - Write-back changes only the 40 W bits through the bit mask, and a
       map write only the 8 map bits. A host W write during a sweep can be
       overwritten by the later write-back, so W is written while idle.
     - Map writes during a running frame, read back in test=workload
       (pass)

2. Findings After RTL Freeze
============================

The testbench notes listed two surviving mutants and untested release
points after RTL freeze, and the register map left one outcome open. Each
was answered by a test written from the specification, and three of the
tests found faults of the design, fixed with the test named in the commit
(specification, section 12). The findings are listed in this table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - low
     - A mutant of LMS update bit 12 survived, because no run compared
       W read back with an exact value.
     - The bench computes W after updates at LMS steps 0 and 1 on a known
       input bit for bit from the update formula of section 4.4 and
       compares the read-back exactly.
     - test=lms_update (pass, sign-off run bcm). The mutant is caught
       (testbench notes section 6.3)
   * - F2
     - high
     - Every run used the nominal clock ratio. With clk_core at 30 MHz
       against hclk at 64 MHz, hresetn in the wait states of a write cut
       the bridge's handshake short, and the next transfer took the
       left-over acknowledge: a write was lost and a read returned 0.
     - The bridge completes a handshake that hresetn meets and answers
       only requests launched since hresetn (commit f7f0ef5).
     - test=reset_ahb at four clock ratios (pass, sign-off run bcm). The
       drain-state mutant is caught
   * - F3
     - medium
     - A frame_blocks written mid-frame below the blocks taken held the
       phase for 256 blocks.
     - The interface ends the frame at the end of the block under way,
       and the deinterleaver closes the frame when the blocks taken reach
       or pass frame_blocks (commit 213eb35).
     - test=drift, phase 1 (pass, sign-off run bcm)
   * - F4
     - medium
     - The bench counted a reset release from the port and skipped four
       release points. Counted from the synchronized release, a core
       reset released in period 9 of a word gave the word framed 18 ns
       later, before the write side had left its clear.
     - The sample FIFO takes a word only after both sides have been out
       of reset for the eleven cycles of capture latency (commit
       e4e77af).
     - test=reset_core and test=reset_afe, all ten periods of a word each
       (pass, sign-off run bcm)

3. Review of the Memory Test and Spare Cells
============================================

The memory test and spare cells of release 1.1 (specification, sections
10.2 and 10.3) were read once against the rest of the design, the kit's
SRAM datasheets, models and Liberty, and the release 1.0 specification,
before their RTL was written. Four faults were found, and the plan was
changed as the fix column says. The findings are listed in this table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - T1
     - medium
     - The host arms a phase while the test runs. The decimator then
       writes an fft_ram under test, so a good memory reports a fail, and
       the frame runs on maps and W that the test overwrote.
     - A start is refused while any phase is armed or running, and an arm
       or a host array access is refused with ERROR while the test runs.
       The input multiplexer holds a memory, both ports included, for the
       whole test.
     - test=mbist: an arm, a channel array read and write and an MBIST_CTRL
       write during a test get ERROR with no effect, and the test passes
       with its length unchanged; a start with a phase armed gets ERROR.
       test=offset_phases: a start while all three phases run gets ERROR
       (pass, sign-off run full5)
   * - T2
     - medium
     - BIST_EN has no timing group in the macros' Liberty and the kit's
       model applies it with no check, so a sequencer that broke the
       datasheet's one-cycle rule around a BIST_EN change would pass the
       bench, gate simulation and timing.
     - The test uses the functional pins. The BIST ports stay tied off as
       in release 1.0, so BIST_EN never switches.
     - test=mbist through the functional pins, and the five planted faults
       of sign-off's faults check (pass, run full5). Sign-off's structure
       and slack checks on the layout with the BIST ports tied as in
       release 1.0 (pass, run full5)
   * - T3
     - medium
     - Tied spare flops fail the project's scan check, which allows no
       flop off a chain, and tied spare gates drive constant outputs.
     - Spare flops are scan flops kept off the chains and counted apart by
       name in the scan check, with that reason. Sign-off's structure
       check decides on the gates, and any entry it needs carries a reason.
     - The floorplan check and the scan shift simulation count the 48
       spare flops apart (pass, run full5), and reject a spare on a chain
       and a functional flop off the chains (scan_spare_chained_bad,
       scan_flop_unchained_bad). Sign-off's structure check passed with no
       entry for the spares (run full5)
   * - T4
     - medium
     - A test through the BIST ports leaves about 1,144 functional input
       pins, and the macro's input multiplexer, tested by neither scan nor
       the memory test: an open on an fft_ram address net passes both and
       misreads every word with that bit set.
     - The test drives each memory through a multiplexer on the wrapper's
       input side into the functional pins.
     - test=mbist, which sign-off's faults check holds to fail on an open
       address net of fft_ram0, an open write-mask net of survivor_ram, a
       stuck cell, a port B fault and aliased addresses (pass, run full5).
       The unit bench (make mbist_unit) plants stuck MEN, WEN, ADDR, DIN,
       BM and read-data nets; a MEN stuck at 1 on a deinterleave_ram is not
       detected and is listed

4. Review of Scan Capture
=========================

The capture mode of release 1.2 (specification, sections 2.3 and 10.4) was
read once against the rest of the design and the figures of release 1.1.
Four faults were found, two of them high or medium to high and two medium
or lower, and the plan was changed as the fix column says. The review did
not rank each one, so the severity column gives this project's reading.
Three runs cover them: run capture1.1 timed the release 1.1 layout as built
under the capture constraints at both corners (``runs/capture1_1.rst``),
and runs full7 and release1.2 are the recording and release runs of the
release 1.2 layout (``runs/release1_2.rst``), with the capture report of
``make checks`` on each. The figures of the capture report named below are
its tree arrivals and its slack by class of path. The findings are
listed in this table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - U1
     - high
     - In capture a lane input changes at the mean register arrival with a
       minimum delay of 0. At the fast corner a lane flop clocked 0.25 ns
       after the mean, on a lane that is fast against its clock, has about
       -0.2 ns of hold. A fix that could only delay the afe_clk tree makes
       this worse, and lane nets may not be buffered.
     - The afe_clk tree's test-mode arrival is brought to the clk_core
       mean or up to 0.25 ns before it, not after. Lane nets stay
       unbuffered.
     - Capture report, hold of the lane classes at the rising-edge and the
       falling-edge flops: run capture1.1 +0.520 ns (rising, fast), above
       1.0 ns at slow and on the falling edge; run full7 +0.462 ns
       (rising, fast), above 1.0 ns at slow and on the falling edge, with
       the afe_clk tree leading by 0.140 ns (slow) and 0.038 ns (fast).
       Sign-off's hold in capture mode at all corners passes in runs full7
       and release1.2
   * - U2
     - high
     - scan_en is held by case analysis in every mode, so no path from it
       is timed. A gated branch whose latch closes before scan_en has
       fallen at its test input takes the capture pulse, and a late enable
       pin loads the scan input instead of the response.
     - scan_en is not held in capture. It is an input on scan_clk, so its
       paths to every scan enable, every clock gate's test input and the
       memory-enable forcing are timed, and the capture procedure gives its
       timing.
     - Sign-off's setup and hold in capture mode at all corners with
       scan_en free: run capture1.1 failed hold at fast by 9 ps on two scan
       enables of the Reed-Solomon decoder, and scan_en had no port buffer;
       both pass in runs full7 and release1.2 after the port buffer. The
       capture report's scan_en classes: into registers, setup +2.060 ns
       (slow, the falling-edge lane flops at half a period) and hold
       +0.078 ns (fast) in run full7, against +2.076 and +0.011 ns in run
       capture1.1; into the clock gates' test inputs, setup above 24 ns
       and hold above 1.0 ns in both. Timing of scan_en in the integration
       notes, section 4.2, and the Block Interface, section 12
   * - U3
     - medium
     - The scan_clk feed to the afe_clk multiplexer crosses the whole core,
       and with the afe_clk tree it may arrive after the clk_core mean. A
       fix that can only add delay then cannot bring the tree back.
     - A feed can be made faster, with stronger repeaters, or slower, with
       a trim delay at the multiplexer's scan_clk input.
     - Test-mode arrival of the afe_clk and hclk trees against the
       clk_core mean at both corners, judged by the capture report. Run
       capture1.1: afe_clk -0.238 ns (slow) and -0.077 ns (fast), hclk
       +0.089 and +0.045 ns. Run full6, after the release 1.2 rebuild:
       afe_clk -0.254 ns at slow, which failed the report. Run full7, with
       a trim buffer at the afe_clk multiplexer's scan_clk input: afe_clk
       -0.140 and -0.038 ns, hclk +0.074 and +0.035 ns
   * - U4
     - medium
     - The reset inputs act in test mode on the reset synchronizers and the
       hclk logic. A reset held low in shift stops those flops shifting,
       and in capture hold repair would buffer reset nets for checks that
       no pattern uses.
     - The capture procedure holds every reset inactive, and the capture
       constraints set rst_core_n, afe_rst_n and hresetn to 1 by case
       analysis with that reason. No buffer goes on a reset net.
     - The case analysis in ``constraints/plrx_capture.sdc`` and the
       capture procedure of the integration notes, section 4.2. The scan
       shift simulation (``make scan_shift``) holds rst_core_n, afe_rst_n
       and hresetn at 1 from start to end, with test_mode and scan_en at 1
       and the functional clocks at 0, and shifts a pattern through all
       eight chains (pass in run release1.1 on the release 1.1 layout,
       1,526 bits a chain, none wrong, and again after run full7 on the
       release 1.2 layout). The ECO stage marks the reset nets dont_touch
       before any repair, with the lane and scan connection nets (98 nets
       in the release 1.2 build).
       It shifts only and simulates no capture cycle

The review found no fault in the lockup latches in shift after a change of
tree arrival, since each holds its bit for half of the 40 ns period, or in
the falling-edge lane flops, which have about 7.7 ns of setup at half a
period. Paths inside one former domain keep the tree that they have in
func, and hold repair in capture leaves the crossing bounds of func as they
are, because those are 8.333 ns with hold excluded in func.

5. Review of the Release 1.3 Change
===================================

The plan of release 1.3 (specification, section 9.3: clock and hold margin)
was read once against the rest of the design and the figures of release
1.2. Five faults were found, one high, three medium and one low, and the
plan was changed as the fix column says. The review did not rank each one,
so the severity column gives this project's reading. The runs that cover
them are the measurement of the release 1.2 layout
(``runs/clock_measure12.rst``) and the recording and release runs full8
and release1.3 of the release 1.3 layout, with the project's own checks on
the export and extraction of each and the tables of
``runs/release1_3.rst``. The findings are listed in this table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 29 28

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - V1
     - high
     - Leaf trims on the routed tree, made after the last hold repair,
       move the latest registers about 0.05 ns earlier at fast and take
       that hold from every path that they launch, scan connections
       included, which no repair may buffer. A delay at a memory clock pin
       takes hold from every input of that memory one for one.
     - The trims on the extracted tree are made by a trim stage between
       the routed layout and the ECO stage, so hold in func, shift and
       capture is repaired and timed on the final arrivals. A trim that
       would take a scan connection below +0.030 ns of hold at fast is
       taken back. The test-mode feed trims are set in the same stage,
       ahead of hold repair, and the ECO stage makes repairs only.
     - The trim stage's report on the release build: 3 trims kept, no
       scan connection under +0.030 ns with them, none taken back.
       Sign-off hold at fast in run full8, every mode: +0.093 ns, at a
       scan connection (``u_fft.multiplicand_cos[14]`` scan input), and
       the 20 worst hold endpoints are all scan connections between
       +0.093 and +0.108 ns. Every memory input holds +0.140 ns or more
       at fast (release 1.2: +0.024 ns)
   * - V2
     - medium
     - The flow repairs hold to +0.030 ns and sign-off may read up to 10
       ps lower, so a path left at the margin ends at +0.020 ns, below
       the target of +0.030 ns.
     - The ECO stage times hold on parasitics extracted per corner as
       sign-off extracts them (capacitance scaled by 0.88 at fast and
       1.12 at slow), with a hold margin of 0.040 ns and 0.1 ns at memory
       inputs.
     - Correlation table of the 20 worst hold endpoints at fast in
       ``runs/release1_3.rst``: the flow and sign-off lie within 0.5 ps
       of each other (release 1.2: 5 to 29 ps). Sign-off hold in func,
       shift and capture at every corner passes in runs full8 and
       release1.3
   * - V3
     - medium
     - The earliest sinks are memory clock pins, so balancing a memory
       pin to its tap's depth makes it later. One fanout-8 level costs
       about 0.22 ns at slow, which would take the fft_ram1 read from
       +0.514 to about +0.30 ns.
     - The tap balance judges each tap by its latest and earliest sink,
       adds a balance buffer only while the tap's memories keep 0.45 ns
       of read slack, and the skew is taken from the late side by trims.
     - Read and input paths of every memory before and after in
       ``runs/release1_3.rst``: the worst memory read at slow is the
       fft_ram1 read at +0.700 ns (release 1.2: +0.514 ns); the earliest
       memory clock pin arrives at 2.229 ns (release 1.2: 2.252 ns).
       Setup in func at slow +0.448 ns in run full8
   * - V4
     - medium
     - Building the layout again from the clock stage rebuilds the
       afe_clk tree. A change of 1% in that tree moves every lane's
       offset, and a clk_core trunk routed first could take tracks that
       the lane nets need at the west end of band B1.
     - The afe_clk and hclk trees are built as before with the standard
       wire model, the lane delay cells are set by the same step, and the
       lane and afe_clk nets are routed with the clock nets ahead of the
       signal nets.
     - Lane report at both corners beside release 1.2's, lane by lane, in
       ``runs/release1_3.rst``: every lane inside its budget, offsets
       moved by 4 to 14 ps (+0.069 to +0.120 ns at slow, -0.028 to
       +0.007 ns at fast). afe_clk skew 0.068 ns (slow) and 0.042 ns
       (fast), insertion 1.262 to 1.329 ns at slow, from the clock report
       on run full8
   * - V5
     - low
     - Double spacing lowers a wire's coupling capacitance, so a wire
       model from the layers' standard RC overstates the trunk's load and
       the tap balance is done on heavier wires than the routed ones.
     - The trunk, tap and scan feed nets are estimated in the clock stage
       with the R and C per um extracted from the routed trunk of release
       1.2 under its rule (1.263 ohm and 0.1185 fF per um against the
       standard 2.486 ohm and 0.1448 fF). Leaf nets keep the standard
       model.
     - Clock stage estimate against the extracted layout in
       ``runs/release1_3.rst``: the stage read 2.214 to 2.628 ns for the
       clk_core sinks at slow, sign-off's extraction 2.229 to 2.654 ns;
       in release 1.2 the stage's standard-model estimate read 2.498 to
       2.996 ns against 2.252 to 2.827 ns. The tap-by-tap comparison of
       the measurement record (``runs/clock_measure12.rst``) and its
       repeat on the release 1.3 layout

The figures of this section are those of the release 1.3 layout (release
commit 2e79978) as run full8 and the project's own checks on its export
gave them; run release1.3 gave the same.

6. Review of the Release 1.4 Change
===================================

The plan of release 1.4 (specification, sections 10.2 and 10.5: the idle
operation of the memory test as a metal-only change on the spare cells)
was read once against the rest of the design and the release 1.3 layout.
Five faults were found, two high, two medium and one low, and the plan was
changed as the fix column says. The review did not rank each one, so the
severity column gives this project's reading. The runs that cover them
are the baseline on the release 1.3 layout (``runs/baseline14.rst``), the
deciding runs e1 to e8 and the recording and release runs of the ECO
layout (``runs/release1_4.rst``), with the project's own checks on their
exports. The findings are listed in this table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 29 28

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - W1
     - medium
     - A patch taken from the cones of the sequencer registers alone
       misses a change whose effect reaches a register or output
       elsewhere, and the equivalence check of the ECO netlist against
       the patched RTL then fails.
     - The equivalence checker compares the release 1.3 netlist with the
       patched RTL first (``make eco_cones``) and lists every register and
       output whose next state differs, wherever it lies.
     - Its list: ``u_mbist.bist_op`` bits 16 (valid), 15 (write) and 3
       (data[0]) differ, ``u_mbist.element[0]`` is undecided and the new
       ``u_mbist.idle`` has no partner; no output differs. The ECO script
       changes exactly those four D pins and adds that flop. Sign-off's
       equiv and rtl checks of plrx_eco pass in runs full10 and
       release1.4
   * - W2
     - high
     - A spare flop put between two chain flops on another clock leaf
       gives one new scan connection the arrival difference as lost hold,
       and no buffer may go on a scan connection.
     - The spare flop and its chain position are chosen together: X and Y
       are adjacent on a chain and on the spare flop's own clock leaf,
       and both connections are timed at fast in shift and capture before
       routing.
     - Extracted arrivals of run full8: X 2.6191, spare 2.6198, Y 2.6198
       ns (slow), all on one leaf (``runs/baseline14.rst``, section 3).
       Before routing: +0.254 and +0.180 ns at fast in shift and capture.
       After routing, on run full10's export and extraction: +0.285 and
       +0.270 ns in both modes (``make scan_hold``). Sign-off hold in
       every mode passes in runs full10 and release1.4
   * - W3
     - medium
     - A decode of "element 0 ends" fires in the solid run and in the
       port B pass too, so the test grows by more than one cycle.
     - The idle operation follows element 0 of the port A pass only
       (valid, port A, element 0 and its last address).
     - The patched bench: MBIST_CYCLES 24,581 with an fft_ram and 12,293
       without, and the unit bench's reference sequence with one idle
       operation at cycle 514 (runs full10 and release1.4, bench; make
       eco_mbist_unit)
   * - W4
     - high
     - The idle flop's reset and scan enable join a reset leaf and a
       scan_en leaf, whose pins change. Held, the new pins stay open;
       routed again without care, the nets move beside the clock leaves.
     - The two leaf nets are routed again with the other changed nets,
       chosen as those that the new pin lengthens least and that run
       beside no clock wire, and every other net is held. Clock wires are
       kept two tracks clear in the routing session.
     - LVS of plrx_eco and the recovery and removal checks in runs full10
       and release1.4; the 36 rerouted nets in ``runs/release1_4.rst``;
       every clk_core sink within -1.2 to +1.3 ps (slow) and -0.4 to +0.5
       ps (fast) of release 1.3 on run full10's export (``make
       eco_compare``)
   * - W5
     - low
     - The used spare flop is still named as a spare, so the scan check
       counts it apart, the pattern generator's list masks it and its
       chain's shift count is wrong.
     - The ECO script writes ``used_spares.txt``; the scan check, the spare
       cell list and the integration notes read it and count the used
       flop as a chain flop.
     - The scan shift simulation of the ECO layout on run full10's
       export: chain 4 holds 1,462 flops, 11,691 in all, every chain
       shifted, 47 spare flops left off the chains;
       ``handoff/spare_cells.csv`` marks the 13 used spares; the
       integration notes' chain table and spare cell list
