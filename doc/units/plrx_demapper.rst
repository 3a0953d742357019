..
   ===========================================================================
   plrx_demapper.rst
   Demapper unit notes
   ===========================================================================

==============
Demapper Notes
==============

1. Design
=========

plrx_demapper turns every equalized tone of a data symbol (eq_kind 2 or 3)
into one record of up to three 4-bit soft values, one per cycle and with no
backpressure. Training symbols give no record. The soft value of a bit is a
max-log likelihood ratio, scaled so that the minimum distance of the
constellation gives 7 at unity weight (16), then multiplied by weight/16,
rounded and limited to -7..+7. Positive means bit 0.

2. Formulas
===========

Let x and y be eq_real and eq_imag (unit circle 2048), w the weight field
of the map byte and M a bit's metric. Every soft value is

soft = limit(floor((M · w · K + 2^17) / 2^18), -7, 7)

with the metric and the constant K of this table.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Modulation
     - Metric
     - K
   * - BPSK
     - b0: x
     - 56
   * - QPSK
     - b0: x, b1: y
     - 79
   * - 8PSK
     - b0: max(S0) + min(S0), S0 = {x, p, y, -q};
       b1: max(S1) + min(S1), S1 = {x, p, -y, q};
       b2: max(\|x\|, \|q\|) - max(\|p\|, \|y\|)
     - 191

Here p = (x + y)·181/256 and q = (x - y)·181/256 are the projections on the
diagonal points. For 8PSK the metric is the largest projection onto a point
with the bit 0 less the largest onto a point with the bit 1. For b0 and b1
the second set is the first set negated, so it reduces to the maximum plus
the minimum. The table values of K follow from 7·w/16 divided by the
squared minimum distance (4, 2 and 4 sin²(π/8) for a unit circle), with
the factor 2/2048 that turns projections into distances: K = 56, 79.2 and
191.2.

The metrics are the exact max-log values of the Gray maps, so the only
differences from the reference model come from 181/256 and the rounding of
K. In the testbench 20 values of 3,025 records differed from a real-valued
reference by one step, and none by more.

3. Record Fields
================

The record fields are given in this table.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Field
     - Value
   * - soft_count
     - 0 for an inactive tone (map bit 7 clear or modulation 3), else the
       modulation plus one
   * - soft_value[i]
     - Soft value of bit bi, 0 for i at or beyond soft_count
   * - soft_frame_start
     - Position 0 of a kind-2 symbol

4. Pipeline
===========

soft_valid follows eq_valid by 6 cycles: input capture, projections, pair
maxima and minima, metric and weight·K, product, and the rounding and limit
into the output registers. The record fields travel in a reset pipeline
alongside. The datapath registers have no reset, because each is written by
its record before the valid flag reaches the output. demapper_busy is the
registered OR of the valid flags of the input, the pipeline and the
output.

5. Verification
===============

tb/unit/plrx_demapper_tb.sv sends training records (no output expected),
noise-free points of every modulation and 3,000 random points with random
amplitudes up to twice the unit circle, random maps (inactive tones
included) and weights 0 to 31. Every record is compared with a real-valued
max-log reference that follows the formulas of the reference model: the
fields must match and every soft value must lie within one step. The bench
passes in Verilator and in the four-state simulator. A copy with K = 56 for
QPSK fails it with 143 errors.
