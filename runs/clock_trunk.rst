..
   ============================================================================
   clock_trunk.rst
   clk_core trunk, tap balance and lane delay cells
   ============================================================================

The clock stage builds the clk_core trunk by hand and lets the tree builder
grow the local trees. The trunk leaves the root multiplexer at the east
channel mouth, rises and falls to the middle of each band, runs west to the
middle of the band and branches there to the quarters, eighths and
sixteenths of the band. Each band has 8 taps, all at the same wire length
from the root, with sg13g2_buf_16 repeaters at most 400 um apart (43
buffers). Every register, clock gate and memory clock pin joins its nearest
tap. Arrivals below are late-derated register clock arrivals at
slow_1p08V_125C on placement estimates.

Trees under the listed nets
===========================

The first run gave the tree builder the 16 tap nets, the 9 clock-gate nets
and the AFE and bus multiplexer nets as a list. Each tree was then built
alone, and the gated branches came out late by the gate and its own tree.

.. code-block:: text

   [INFO CTS-0901]  Latency 524.4 - 890.5 ps, skew 366.1 ps, largest slew at a register 58.8 ps
   [INFO CTS-0901]  Latency 1010.9 - 1058.3 ps, skew 47.4 ps, largest slew at a register 83.5 ps

Free registers arrived from 1.8 to 2.5 ns and gated ones from 2.9 to
3.2 ns, which is over the 3.0 ns insertion target.

Trees from the clock sources
============================

The tree builder now starts from the clock sources, with the trunk kept as
placed (dont_touch), the port nets skipped and the gates balanced within
each tap. Each tap's tree was then within 0.17 ns, but the taps differed by
their depth, from 2.05 ns for the tap of 14 sinks to 2.69 ns for the tap
of 3,673 sinks that holds the decimator's gated history.

Tap balance
===========

Strong buffers now go between a trunk buffer and its tree, one a round,
until every tap's mean arrival is within 0.06 ns of the latest tap. A first
version with sg13g2_buf_4 chased its own overshoot and raised every tap to
about 3.0 ns. With sg13g2_buf_16 and a fixed target, 45 buffers bring all
16 taps to between 2.51 and 2.60 ns.

The AFE lanes get delay cells behind their port buffers until their data
delay is within 0.2 ns of the clock's own pin-to-CK delay. Two
sg13g2_dlygate4sd3_1 cells on each lane give 1.30 to 1.32 ns of data delay
against 1.43 ns of clock delay.

Results
=======

The runs are compared in this table.

.. list-table::
   :header-rows: 1

   * - Run
     - clk_core arrivals (ns)
     - Spread (ns)
     - clk_core setup (ns)
   * - Trees under the listed nets
     - 1.8 to 3.2
     - 1.4
     - not repaired
   * - Trees from the clock sources
     - 1.9 to 2.74
     - 0.84
     - not repaired
   * - Tap balance, final clock stage
     - 2.26 to 2.66
     - 0.40
     - 0.641

The clock stage's latency figures for the other clocks are 1.36 to 1.44 ns
for afe_clk and 0.91 to 0.93 ns for hclk. These figures include the 5%
late derate and leave out the memory pins' own insertion delay. The
project's own clock report, on extracted parasitics, has not been run on
this layout.
