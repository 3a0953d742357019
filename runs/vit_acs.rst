..
   ============================================================================
   vit_acs.rst
   Choice of the number of add-compare-select units
   ============================================================================

First synthesis and the Viterbi decoder's size
==============================================

The whole block was synthesized at slow_1p08V_125C with clk_core at 8.333 ns,
before scan insertion, once with each value of VIT_ACS whose memory schedules
sustain 64/VIT_ACS cycles per trellis step. The unit bench measured 7.99
cycles per step at 8 and 4.00 at 16. At 32 it decoded correctly but took
3.02 cycles per step against the 2 required, because one single-port
survivor RAM cannot take a decision word and the traceback reads at that
rate, so 32 does not qualify.

The counts are given in this table. Cells include buffers and the ten
macros.

.. list-table::
   :header-rows: 1

   * - VIT_ACS
     - Cells
     - Flip-flops
     - Area with macros (um2)
     - Synthesis worst slack (ns)
   * - 8
     - 71,982
     - 11,270
     - 2,322,668
     - -1.373
   * - 16
     - 72,546
     - 11,189
     - 2,323,794
     - -1.334

Both values give more than twice the planned 32,000 instances, and they
differ by under 1%, because the decimator's filter histories, the
equalizer and the demapper hold most of the logic. Neither comes near the
planned size, so the planned size is corrected to the measured count and
VIT_ACS stays at the plan's 16, which decodes a block in 8,455 cycles.
Halving it would save 564 cells and double the decoding time, and nothing
is padded.

The standard-cell area at VIT_ACS = 16 is 1,115,806 um2 before scan. The
die outline at 56% starting utilization follows from it once scan flops
are in, as the floorplan record states.
