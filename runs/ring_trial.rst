..
   ===========================================================================
   ring_trial.rst
   Placed slow-corner timing of the tracking ring
   ===========================================================================

=====================
Tracking Ring Trial
=====================

1. Purpose and Setup
====================

The tracking ring (plrx_equalizer_ring) was synthesized and placed alone,
before the rest of the equalizer, to show that each of its three stages
fits one clk_core cycle at the slow corner (sg13g2_stdcell_slow_1p08V_125C).
The clock was 8.333 ns with 0.25 ns setup uncertainty and a 5% late derate
(0.95 early), so a stage's cell and wire delay must stay below about 7.5 ns.
The ring's inputs come from equalizer registers and were given 0.5 ns of
input delay behind an sg13g2_buf_4.

The netlist was placed with OpenROAD 26Q2: a floorplan at 50% utilization,
global placement, parasitics estimated from placement with the platform's
layer resistance and capacitance, repair_design and repair_timing, then
detailed placement. Timing was reported by OpenROAD's built-in static
timing engine, worst path per stage, with the endpoints grouped by the
registers that each stage writes. The clock was ideal.

2. Runs
=======

The first runs used the open synthesis (Yosys 0.69 with synth -booth, abc
-D 8000 on the slow library) and missed in every stage. Most of each stage
was a ripple carry chain of alternating a21oi and o21ai cells (twelve to
fifteen levels at 0.25 to 0.35 ns each). The mapper did not keep a faster
adder even when a Kogge-Stone carry network was mapped first. The project's
synthesis (version 0.19.0, named in tools/README.rst) built faster adders
and came within 0.15 ns. Two RTL changes then made the slice stage shorter.
The four phase-detector terms are shifted by the loop gains while the slicer
decides, instead of after it. The ring input is limited to 14 bits (±4
times the unit circle). With synthesis against a 7.5 ns clock, every stage
met. The last row is the final RTL, which takes the slope back along the
fitted line at the sweep's last tone and drops the slope-sum registers.

The worst slack per stage after placement and repair is given in this
table, in ns.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 14 18

   * - Synthesis and RTL
     - Rotate
     - Slice
     - Loop
     - Cells
   * - Open synthesis, first RTL
     - -1.019
     - -1.527
     - -0.113
     -
   * - Open synthesis, Kogge-Stone carries
     - -0.794
     - -1.942
     - -0.373
     -
   * - Project synthesis at 8.333 ns, first RTL
     - -0.141
     - -0.126
     - +0.038
     - 5,234
   * - Project synthesis at 8.333 ns, shorter slice stage
     - -0.053
     - -0.131
     - +0.079
     - 4,572
   * - Project synthesis at 7.5 ns, shorter slice stage
     - +0.498
     - +0.328
     - +0.535
     - 4,683
   * - Project synthesis at 7.5 ns, final RTL
     - +0.596
     - +0.288
     - +0.794
     - 4,400

3. Final Paths
==============

The final run has 4,400 cells, 193 of them registers, and 50,567 um2 of
cells at 51% utilization. Its worst path per stage is listed below.

.. code-block:: text

   stage rotate  phasor_sin[0] -> rotated_imag[10]       arrival 7.237  slack 0.596 (MET)
   stage slice   rotated_real[7] -> slice_proportional[2] arrival 7.533  slack 0.288 (MET)
   stage loop    slice_last -> phasor_sin[3]             arrival 7.052  slack 0.794 (MET)

The rotate stage is a 14 by 12 bit complex multiply with the two products
of each output summed in one tree. The slice stage is bounded by the
magnitude compare for the 8PSK axis sectors, followed by the 4-to-1
selection of the shifted terms. The loop stage is a three-input 16-bit add
followed by the quarter-wave table and a bit inversion. The polar fallback
with a CORDIC outside the ring was not needed.

4. Not Checked
==============

The clock was ideal and the wires were estimated from placement, not
routed, so clock skew, routed parasitics and hold were not checked. The
ring was timed alone. The whole equalizer was only synthesized, with an
estimated 0.08 ns to spare at 8.333 ns, and has not been placed. Nor has
the whole block, which the plan's review asks for next. The 7.5 ns
synthesis clock is an over-constraint of the trial's own choosing. The
block's synthesis settings must give the ring the same margin, or the ring
must be rechecked with them.
