..
   ============================================================================
   release1_2.rst
   Release 1.2 layout, runs full6, full7 and release1.2
   ============================================================================

=============================================
Release 1.2 Layout and Runs full7, release1.2
=============================================

Release 1.2 makes scan capture the block's third sign-off mode
(specification, sections 2.3 and 10.4). The RTL is that of release 1.1.
Run capture1.1 (``runs/capture1_1.rst``) timed the release 1.1 layout as
built under the capture constraints and decided the changes. The layout
was then built from a clean build folder by ``make gds`` and signed off by
run full7::

   make signoff SIGNOFF_OUT=build/signoff/full7 SIGNOFF_ARGS=--record THREADS=14

and by the release run release1.2::

   make signoff SIGNOFF_OUT=build/signoff/release1.2 SIGNOFF_ARGS=--release THREADS=11

1. Changes since release 1.1
============================

The changes that reached the layout or its checks are listed in this
table.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Commit
     - Change
   * - 58dd382
     - The capture mode in ``constraints/plrx_capture.sdc`` and in the
       sign-off configuration, with a scan_clk clock entry and port
       budgets for it
   * - e00314d
     - scan_en gets a port buffer in the clock stage. The ECO stage times
       capture beside func and shift on the extracted parasitics, repairs
       hold in all three, and holds lane, reset and scan connection nets
       from the repair
   * - 268c5c5
     - Capture views and stand-alone SDC, their checks, and the capture
       report with its arrival targets
   * - af54ffd
     - A trim buffer at the afe_clk multiplexer's scan_clk input, as an
       edit of the ECO stage

The cells that these changes added are listed in this table. Synthesis,
placement and the clock trees are those of release 1.1: the clock stage
reported the same latencies and slack as in release 1.1, and restored two
port buffers in place of one.

.. list-table::
   :header-rows: 1
   :widths: 24 16 26 34

   * - Cell
     - Type
     - Place (um)
     - Purpose
   * - port_buffer_223599
     - sg13g2_buf_2
     - 1,487.5, 11.3, beside the scan_en pin on the south edge
     - Port buffer of scan_en, which switches in capture
   * - scan_afe_trim24876
     - sg13g2_buf_1
     - 44.2, 1,247.4, beside u_afe_clock_mux
     - Delays the afe_clk tree in test mode only

The ECO stage held 98 lane, reset and scan nets from repair and found no
path under its hold margin of 0.03 ns in any mode on the flow's own
extraction, so hold repair in capture added no cell.

2. Runs
=======

Run full6 signed off the layout with the port buffer and the capture-aware
ECO stage, before the trim: SIGNOFF PASS, 31 checks. The capture report on
its export then failed one target, because the clk_core tree came out 17
ps later in test mode than in release 1.1 at the slow corner (routing of
the trunk, see section 4) while the afe_clk tree stayed where it was.

::

   FAIL arrival:afe_clk -0.254 ns from the clk_core mean (target -0.25 to +0.00)
   capture_report: 1 failures at slow_1p08V_125C

On the export of run full6, the offset was timed with each of three trims
before any change: a sg13g2_buf_1 at the multiplexer's scan_clk input gave
-0.161 ns (slow) and -0.044 ns (fast), a sg13g2_buf_4 -0.131 and -0.032
ns, and a sg13g2_buf_4 in place of the last feed repeater -0.227 and
-0.077 ns. The sg13g2_buf_1 leaves the most room at both ends of the
window, so it went into the ECO stage, and the layout was finished again
from that stage.

3. Run full7
============

Run full7 ended in SIGNOFF PASS with 31 checks passed, in about an hour. Its
last lines were these.

::

   PASS  slack        57 of 57 items passed, 596 s
   PASS  clocks       21 of 21 items passed, 1285 s
   PASS  sdc          32 of 32 items passed, 1286 s
   PASS  rtl          7 of 7 items passed, 3182 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       5 of 5 items passed, 351 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_eq_tones_per_cycle=1 synth_cells=70081 die_area_um2=4.4919e+06 core_area_um2=4.3994e+06
            cell_area_um2=1.5086e+06 wire_length_um=6.9482e+06 power_mw=81.829 period_ns=8.333
            setup_slack_ns=0.51441 hold_slack_ns=0.024371 timed_endpoints=87207 exceptions=18
            excepted_endpoints=532 max_delays_ns=8.333
   SIGNOFF PASS plrx: 31 passed; not applicable: frozen, levels, record

The project's own checks then ran on the run's export and extraction and
printed these lines.

::

   lanes: 0 failures at slow_1p08V_125C
   lanes: 0 failures at fast_1p32V_m40C
   clocks: 0 failures at slow_1p08V_125C
   clocks: 0 failures at fast_1p32V_m40C
   PASS arrival:hclk +0.074 ns from the clk_core mean (target -0.25 to +0.25)
   PASS arrival:afe_clk -0.140 ns from the clk_core mean (target -0.25 to +0.00)
   capture_report: 0 failures at slow_1p08V_125C
   PASS arrival:hclk +0.035 ns from the clk_core mean (target -0.25 to +0.25)
   PASS arrival:afe_clk -0.038 ns from the clk_core mean (target -0.25 to +0.00)
   capture_report: 0 failures at fast_1p32V_m40C
   PASS utilization:start 56.65% against 56% +- 1
   utilization: final 61.75% of build/signoff/full7/layout/final.def (95541 cells 1508570 um2, ...)
   xcheck: PASS, no control output unknown in 200 core cycles after reset
   scan: 48 spare flops off the chains (spare_*): spare flop, kept off the chains for a later metal-only change
   scan: PASS, 8 chains shifted 1526 bits each

4. Capture
==========

The mean test-mode arrival of each tree's registers, as an offset from the
clk_core registers' mean, is given in this table for the release 1.1
layout (run capture1.1), the rebuilt layout before the trim (run full6)
and the release 1.2 layout (run full7).

.. list-table::
   :header-rows: 1

   * - Tree
     - Corner
     - capture1.1
     - full6
     - full7
   * - clk_core (mean, ns)
     - slow
     - 3.029
     - 3.046
     - 3.046
   * - afe_clk
     - slow
     - -0.238
     - -0.254
     - -0.140
   * - hclk
     - slow
     - +0.089
     - +0.074
     - +0.074
   * - clk_core (mean, ns)
     - fast
     - 1.294
     - 1.302
     - 1.302
   * - afe_clk
     - fast
     - -0.077
     - -0.084
     - -0.038
   * - hclk
     - fast
     - +0.045
     - +0.035
     - +0.035

Capture setup and hold in sign-off are given in this table for the
release 1.1 layout and run full7.

.. list-table::
   :header-rows: 1

   * - Item
     - capture1.1
     - full7
   * - Setup, slow
     - +2.092 ns, scan_en to a falling-edge lane flop's scan enable
     - +2.093 ns, the same kind of path
   * - Setup, fast
     - +6.855 ns
     - +6.820 ns
   * - Hold, slow
     - +0.122 ns, scan_en to ``u_rs_decoder.correction[10]``
     - +0.213 ns, equalizer write-back into channel_ram0
   * - Hold, fast
     - -0.009 ns, scan_en, 2 endpoints failing
     - +0.024 ns, equalizer write-back into channel_ram0
   * - Port registers off the mean (slow, bar 1.2 ns)
     - 0.243 ns
     - 0.194 ns

The five worst hold paths of capture at the fast corner in run full7, from
the capture report, are these. Three of them end on a scan input, the same
paths as in shift, and none runs between two former domains.

::

   +0.024  u_equalizer.writeback_imag[7]$_DFF_PN0_/Q -> u_equalizer.channel_ram0.sram/A_DIN[27]
   +0.045  u_equalizer.writeback_imag[13]$_DFF_PN0_/Q -> u_equalizer.channel_ram0.sram/A_DIN[33]
   +0.068  u_fft.hold_b[20]$_DFF_P_/Q -> u_fft.multiplicand_cos[10]$_DFF_P_/SCD
   +0.072  u_equalizer.product_ii[13]$_DFF_P_/Q -> u_fft.partial_sin_low[7]$_DFF_P_/SCD
   +0.073  u_decimator.out_data[8]$_DFF_P_/Q -> u_fft.result_x[31]$_DFF_P_/SCD

By class at the fast corner, the crossings from afe_clk into clk_core keep
+0.150 ns of hold, from clk_core into afe_clk +0.146 ns, from hclk into
clk_core +0.141 ns and from clk_core into hclk +0.193 ns. scan_en reaches
its scan enables with +0.078 ns of hold, against +0.011 ns before its port
buffer, and the lanes' rising-edge capture flops keep +0.462 ns.

5. Func and shift beside release 1.1
====================================

The figures of release 1.1 (run full5) and release 1.2 (run full7) are
compared in this table.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1, full5
     - 1.2, full7
   * - Cells placed, cell area
     - 95,507, 1,507,567 um2
     - 95,541, 1,508,570 um2
   * - Utilization, start and final
     - 56.65%, 61.73%
     - 56.65%, 61.75%
   * - Setup slack (func, slow)
     - +0.462 ns
     - +0.514 ns
   * - Hold slack (worst, fast)
     - +0.038 ns (shift, rst_core_n removal)
     - +0.024 ns (func and capture, write-back into channel_ram0)
   * - Hold slack (shift, fast)
     - +0.038 ns
     - +0.068 ns
   * - clk_core insertion and skew (slow)
     - 2.230 to 2.796 ns, 0.566 ns
     - 2.252 to 2.827 ns, 0.575 ns
   * - clk_core insertion and skew (fast)
     - 0.979 to 1.205 ns, 0.226 ns
     - 0.986 to 1.223 ns, 0.236 ns
   * - afe_clk skew (slow, fast)
     - 0.051 ns, 0.048 ns
     - 0.051 ns, 0.049 ns
   * - AFE lanes against afe_clk (slow, fast)
     - +0.067 to +0.116 ns, -0.031 to -0.005 ns
     - +0.064 to +0.110 ns, -0.032 to -0.007 ns
   * - Lane spread (slow)
     - 0.024 ns
     - 0.021 ns
   * - IR drop VDD, VSS
     - 0.033%, 0.038%
     - 0.033%, 0.038%
   * - Power (workload, typ)
     - 81.8 mW
     - 81.8 mW
   * - Wire length
     - 6.87 m
     - 6.95 m
   * - Mutants, coverage
     - 27 of 30, 17 of 20; 99.42%, 98.27%
     - the same

6. What Moved
=============

Nothing in the clock trees was changed for func. The clock stage gave the
same latencies and slack as in release 1.1, but the extra port buffer
moved cells in the legalization that follows, and the router then took
other tracks for part of the trunk: the root's wire load rose from 118 to
131 fF and one trunk segment's delay by 11 ps, so the clk_core tree reaches
its registers 19 ps later on average at slow than in release 1.1 (22 ps at
the earliest sink, 31 ps at the latest). The latest sink
(``u_sample_fifo1.read_ack``) moved more than the earliest (the clock pin
of deinterleave_ram2), so the skew at slow rose from 0.566 to 0.575 ns,
25 ps inside its limit of 0.6 ns. No repair of the trunk was tried.

The worst hold path of the block is a write-back of the equalizer into
channel_ram0, +0.024 ns at fast in func and the same in capture, since the
path lies inside clk_core and capture clocks it alike. In release 1.1 the
worst path of that kind was +0.046 ns on another bit. The ECO stage did
not repair it, because the flow's own extraction gave the worst hold of
the design as +0.042 ns against a margin of 0.03 ns, and sign-off's
minimum-RC extraction at the fast corner reads this path 18 ps lower. The shift-mode removal check of rst_core_n, the
worst path of release 1.1, now has +0.080 ns.

Setup slack rose from +0.462 to +0.514 ns. The worst path is now a read of
fft_ram1, which followed the equalizer ring's rotate path at +0.500 ns in
release 1.1; the ring path, which bound release 1.1, was not traced again.
The ends of the range of lane offsets moved by at most 6 ps, from the
routing of the lane nets, which no change of this release touched on
purpose.

7. Release Run
==============

Run release1.2 read the layout, RTL, bench and hand-off views of commit
f0a385a, the layout that run full7 signed off. It applied sign-off's
release bars, accepted no open item (``signoff/pending`` is empty), held
the main figures to run full7's in ``runs/signoff.csv`` and held the
committed views to the ones rebuilt from the layout. It ended in SIGNOFF
PASS with 32 checks passed, in 70 minutes, started beside the last checks
of run full7 and a CI run. These are its verdict lines.

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      13 of 13 items passed, 4 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  placement    3 of 3 items passed, 69 s
   PASS  structure    7 of 7 items passed, 104 s
   PASS  grid         7 of 7 items passed, 173 s
   PASS  antenna      1 of 1 items passed, 174 s
   PASS  equiv        6 of 6 items passed, 297 s
   PASS  crossings    12 of 12 items passed, 348 s
   PASS  parasitics   3 of 3 items passed, 812 s
   PASS  electrical   28 of 28 items passed, 852 s
   PASS  slack        57 of 57 items passed, 864 s
   PASS  corners      15 of 15 items passed, 864 s
   PASS  bench        18 of 18 items passed, 1879 s
   PASS  exceptions   3 of 3 items passed, 1891 s
   PASS  constrained  26 of 26 items passed, 1891 s
   PASS  clocks       21 of 21 items passed, 1892 s
   PASS  sdc          32 of 32 items passed, 1892 s
   PASS  coverage     3 of 3 items passed, 1926 s
   PASS  drc          3 of 3 items passed, 2286 s
   PASS  routing      6 of 6 items passed, 2499 s
   PASS  lvs          13 of 13 items passed, 2512 s
   PASS  macros       19 of 19 items passed, 2569 s
   PASS  power        5 of 5 items passed, 2622 s
   PASS  ir           2 of 2 items passed, 3044 s
   PASS  gatesim      24 of 24 items passed, 3064 s
   PASS  rtl          7 of 7 items passed, 3492 s
   PASS  mutants      2 of 2 items passed, 3544 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       5 of 5 items passed, 398 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS plrx: 32 passed; not applicable: frozen, levels

Its figures equal run full7's. The project's own checks then ran on its
export and extraction and passed as on run full7: the lane and clock
reports at both corners, the capture report at both corners (hclk +0.074
and +0.035 ns, afe_clk -0.140 and -0.038 ns from the clk_core mean),
utilization 56.65% at the start and 61.75% final (95,541 cells), the
four-state check, and the scan shift simulation of all eight chains. The
lane report of this export is committed as ``handoff/lane_report.rst``.

A CI run (``bash .ci/run`` in a fresh clone of commit 40c086e, whose later
commits change only the record and documents, with an empty HOME) passed
7 steps of 7 in 22 minutes.


8. Not Checked
==============

No capture cycle was simulated; the scan shift simulation shifts only. The
capture report takes the worst path of each endpoint within 1.0 ns of
hold slack, so a class whose paths all lie behind another class's at the
same endpoint does not show. The kit's extra DRC rules were not run on the
release 1.2 layout, and density was not checked. The typical-corner views
were not compared with flat timing.

