..
   ============================================================================
   release1_3.rst
   Release 1.3 layout, runs t1, t1p, s13, p13, full8 and release1.3
   ============================================================================

=============================================
Release 1.3 Layout and Runs full8, release1.3
=============================================

Release 1.3 recovers clock and hold margin (specification, section 9.3).
The RTL, the testbench, the constraints, the ports, the pin places, the
outline and the macro places are those of release 1.2, and every target
and sign-off bar of release 1.2 stays. The release 1.2 layout was measured
first (``runs/clock_measure12.rst``). The flow was then changed where that
measurement put the spread, the layout was built from a clean build folder
by ``make gds THREADS=8`` at commit 004e513, the hand-off views were built
from it (commit b7458dc), and it was signed off by run full8::

   make signoff SIGNOFF_OUT=build/signoff/full8 SIGNOFF_ARGS=--record THREADS=11

and by the release run release1.3::

   make signoff SIGNOFF_OUT=build/signoff/release1.3 SIGNOFF_ARGS=--release THREADS=11

1. Targets of Release 1.3
=========================

Every figure of the release 1.3 targets is set beside release 1.2's in
this table. Skew and insertion are the project's clock report on the
routed and extracted layout (late arrivals at every register and memory
clock pin of clk_core, 5% derate); the specification's limits in that
report stay 3.0 ns and 0.6 ns.

.. list-table::
   :header-rows: 1
   :widths: 28 20 20 16 16

   * - Figure
     - Release 1.2 (full7)
     - Release 1.3 (full8)
     - Target
     - Result
   * - clk_core skew, slow
     - 0.575 ns
     - 0.425 ns
     - at most 0.45 ns
     - met
   * - clk_core skew, fast
     - 0.236 ns
     - 0.200 ns
     - at most 0.25 ns
     - met
   * - clk_core insertion, slow
     - 2.252 to 2.827 ns
     - 2.229 to 2.654 ns
     - latest at most 2.70 ns
     - met
   * - Sign-off hold, func, shift and capture, fast
     - +0.024 ns
     - +0.093 ns
     - at least +0.030 ns
     - met
   * - Flow against sign-off, 20 worst hold endpoints at fast
     - 5 to 29 ps (17 ps at the worst)
     - 0.5 ps at most (0.1 ps at the worst)
     - within 10 ps
     - met
   * - Setup, func, slow
     - +0.514 ns
     - +0.448 ns
     - at least +0.40 ns
     - met
   * - Test-mode arrivals against the clk_core mean, slow
     - afe_clk -0.140 ns, hclk +0.074 ns
     - afe_clk -0.181 ns, hclk +0.148 ns
     - afe_clk -0.25 to 0, hclk within 0.25 ns
     - met
   * - Test-mode arrivals against the clk_core mean, fast
     - afe_clk -0.038 ns, hclk +0.035 ns
     - afe_clk -0.050 ns, hclk +0.067 ns
     - as above
     - met
   * - AFE lanes against afe_clk, slow
     - +0.064 to +0.110 ns
     - +0.069 to +0.120 ns
     - inside budget (0.5 ns), each lane beside 1.2
     - met, section 6
   * - AFE lanes against afe_clk, fast
     - -0.032 to -0.007 ns
     - -0.028 to +0.007 ns
     - as above
     - met, section 6
   * - Power, workload, typical
     - 81.83 mW
     - 81.99 mW
     - at most 82.6 mW
     - met

The clock, capture and lane figures of release 1.3 come from the
project's own checks on the export and extraction of run full8; those of
release 1.2 from the same checks on run full7. Hold, setup and power are
sign-off's figures of each run. The hold correlation is
``scripts/hold_compare.py`` on the ECO stage's table and the fast-corner
hold table of ``scripts/clock_measure.tcl`` on the run's export
(functional constraints).

2. Changes since Release 1.2
============================

The commits that reached the layout or its records are listed in this
table.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Commit
     - Change
   * - 3171c6d
     - Measurement scripts: every clk_core sink by tap and kind, hold
       endpoints, memory paths (``scripts/clock_measure.tcl`` and
       ``.py``), power by group (``scripts/power_groups.py``)
   * - 549553d
     - The measurement record of release 1.2
   * - ee52e62
     - The flow's extraction command, and the routing order of the trunk,
       the scan feeds, the afe_clk tree and the lane nets ahead of the
       signal nets, as a hook
   * - 4545994
     - Clock stage: trunk wire model from the extracted routed trunk
       (V5), late-side growth and trims, tap balance by each tap's latest
       sink with the memories' read slack kept (V3). Route stage: the
       scan feeds share the trunk's rule. Extraction per corner as
       sign-off extracts. A trim stage on the routed, extracted layout
       before the ECO stage (V1). ECO stage: hold repair only, timed on
       each corner's parasitics in every mode, margin 0.040 ns and 0.1 ns
       at memory inputs (V2)
   * - 9f95994
     - Trims that the result does not need are taken back (power); the
       test-mode feed rules from the first layouts; the lane comparison
       script
   * - 3d7dcb4, 004e513
     - The trim stage removes the hclk root delay cell beside the
       multiplexer when the hclk test-mode offset lies within 0.05 ns of
       its window's late end
   * - b7458dc
     - Hand-off views rebuilt from this layout

The clock stage of the release build reported these steps at the slow
corner, on its own wire models (trunk model on the trunk, tap and feed
nets, the standard model below the taps).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Step
     - clk_core sinks (ns)
   * - Tree as built
     - 1.850 to 2.663, memory pins from 1.850
   * - Late side to 2.62 ns: 124 cells grown a size (62 of 186 trims
       taken back)
     - 1.850 to 2.620
   * - Tap balance: 38 balance buffers, each tap only while its latest
       sink stays before the clock's latest and its memories keep 0.45 ns
       of read slack
     - 2.214 to 2.620
   * - Late side for skew: 10 trims kept of 289
     - 2.214 to 2.628, memory pins from 2.214
   * - hclk root: 4 delay cells; lanes: 2 delay cells each, as in 1.2
     - hclk mean 2.392 against 2.543

The trim stage then read the routed layout's extraction, 2.226 to 2.685
ns, kept 3 trims (``clkbuf_2_0_0_ctrunk_b1_ewe_1_clock`` and
``clkbuf_2_0_0_ctrunk_b1_wwe_1_clock`` from sg13g2_buf_2 to _4,
``clkbuf_4_4__f_ctrunk_b1_eww_1_clock`` from sg13g2_buf_4 to _8) for 2.226
to 2.651 ns, took none back for scan hold (no scan connection under +0.030
ns at fast with them), made no afe_clk feed trim (offset -0.184 ns, inside
its window and more than 0.05 ns from its early end) and removed the hclk
delay cell ``hclk_delay20386`` beside the multiplexer (offset +0.246 to
+0.143 ns at slow). The ECO stage found 8 hold endpoints under its
margins on the per-corner extraction and added 357 hold buffers and 2
slew buffers; its worst hold at fast after repair was +0.093 ns.

The plan sets the test-mode feed trims in the clock stage, where the
feeds are built. The clock stage still places the hclk root delay cells,
but the afe_clk feed trim and the removal of an hclk delay cell are
decided in the trim stage, on the extracted arrivals and still ahead of
hold repair, because the feeds run 2.9 mm (afe_clk) and 1.7 mm (hclk)
across the core and their routed delay is known only after extraction.
This departs from the plan's place for the feed trims, not from its
order. The ECO stage makes repairs only.

3. Deciding Runs
================

Each layout of this release was judged by sign-off's slack, electrical
and clocks checks (``signoff run --only``) and the project's clock,
capture and lane reports on its export, and power by sign-off's power
check, before any whole run. The runs are given in this table.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Run
     - Layout
     - Result
   * - t1
     - First release 1.3 layout (commit 4545994), with an afe_clk feed
       trim
     - PASS on slack, electrical and clocks: setup +0.535 ns, hold
       +0.093 ns (the flow read +0.093 ns). clk_core 2.244 to 2.669 ns,
       skew 0.425 ns (slow); 0.972 to 1.165 ns, skew 0.193 ns (fast).
       afe_clk -0.068 ns (slow) and -0.003 ns (fast), 3 ps inside its
       window; hclk +0.140 and +0.064 ns. Lanes within 3 ps of release
       1.2
   * - t1p
     - The same layout, power only
     - 82.92 mW, over the 82.6 mW target: the clock network drew 18.47
       mW against 17.38 mW in release 1.2, from 475 late-side trims. This
       run decided commit 9f95994, which takes back every trim that the
       result does not need
   * - (build)
     - Commit 9f95994
     - The trim stage read the hclk offset +0.246 ns at slow after a
       fourth hclk root delay cell, 4 ps inside its window, and the
       repair's buffer removal refused the cell on the constrained root.
       This decided commits 3d7dcb4 and 004e513
   * - s13
     - Release build (commit 004e513), slack, electrical and clocks
     - PASS: setup +0.448 ns, hold +0.093 ns. Project checks: clk_core
       2.229 to 2.654 ns (0.425 ns) at slow, 0.962 to 1.162 ns (0.200
       ns) at fast; capture afe_clk -0.181 and -0.050 ns, hclk +0.148
       and +0.067 ns; lanes inside budget
   * - p13
     - The same layout, power only
     - 81.99 mW; clock network 17.60 mW
   * - full8
     - The same layout, whole run with ``--record``
     - Section 4
   * - release1.3
     - The same layout at the release commit, ``--release``
     - Section 5

Of the fixes, the late-side trims of the first layout met skew and
insertion but not power (run t1p); they stay in the record with their
figures above. The afe_clk feed trim of the first layout moved the
test-mode offset by 0.11 ns at slow and left the fast corner 3 ps from
its window's late end; without it the offset is -0.181 ns (slow) and
-0.050 ns (fast), so it is made only within 0.05 ns of the window's early
end, and the release layout has none.

4. Run full8
============

Run full8 ended in SIGNOFF PASS with 31 checks passed, in about 40
minutes, beside the extra-rules DRC run drc_extra13. Its last lines were
these.

::

   PASS  lvs          13 of 13 items passed, 1305 s
   PASS  macros       19 of 19 items passed, 1579 s
   PASS  routing      6 of 6 items passed, 1674 s
   PASS  drc          3 of 3 items passed, 1679 s
   PASS  power        5 of 5 items passed, 1761 s
   PASS  gatesim      24 of 24 items passed, 1838 s
   PASS  ir           2 of 2 items passed, 1993 s
   PASS  mutants      2 of 2 items passed, 2122 s
   PASS  rtl          7 of 7 items passed, 2292 s
           note: not a full proof: 427 of 37966 compare points rest on 20000 random cycles (...)
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       5 of 5 items passed, 149 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_eq_tones_per_cycle=1 synth_cells=70081 die_area_um2=4.4919e+06 core_area_um2=4.3994e+06
            cell_area_um2=1.5131e+06 wire_length_um=6.8793e+06 power_mw=81.993 period_ns=8.333
            setup_slack_ns=0.4476 hold_slack_ns=0.092856 timed_endpoints=87207 exceptions=18
            excepted_endpoints=532 max_delays_ns=8.333
   SIGNOFF PASS plrx: 31 passed; not applicable: frozen, levels, record

Sign-off's slack items by mode and corner were these (ns).

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, slow
     - Hold, typical
     - Hold, fast
   * - func
     - +0.448 (equalizer ring rotate)
     - +0.297
     - +0.170
     - +0.093
   * - shift
     - +7.299
     - +0.297
     - +0.170
     - +0.093
   * - capture
     - +1.812 (scan_en to a falling-edge lane flop's scan enable)
     - +0.297
     - +0.170
     - +0.093

The worst hold path in every mode at fast is
``u_fft.hold_b[10]`` to the scan input of ``u_fft.multiplicand_cos[14]``,
a scan connection. The worst slew is 0.748 ns at slow (release 1.2: 0.872
ns), the worst port skew 0.218 ns (capture, slow, bar 1.2 ns), IR drop
0.033% (VDD) and 0.038% (VSS).

The project's own checks then ran on the run's export and extraction and
printed these lines.

::

   lanes: 0 failures at slow_1p08V_125C
   lanes: 0 failures at fast_1p32V_m40C
   clocks: 0 failures at slow_1p08V_125C
   clocks: 0 failures at fast_1p32V_m40C
   PASS arrival:hclk +0.148 ns from the clk_core mean (target -0.25 to +0.25)
   PASS arrival:afe_clk -0.181 ns from the clk_core mean (target -0.25 to +0.00)
   capture_report: 0 failures at slow_1p08V_125C
   PASS arrival:hclk +0.067 ns from the clk_core mean (target -0.25 to +0.25)
   PASS arrival:afe_clk -0.050 ns from the clk_core mean (target -0.25 to +0.00)
   capture_report: 0 failures at fast_1p32V_m40C
   PASS utilization:start 56.65% against 56% +- 1
   utilization: final 61.85% of build/signoff/full8/layout/final.def (95950 cells 1513126 um2, ...)
   xcheck: PASS, no control output unknown in 200 core cycles after reset
   scan: 48 spare flops off the chains (spare_*): spare flop, kept off the chains for a later metal-only change
   scan: PASS, 8 chains shifted 1526 bits each

Its clock report gave clk_core 2.229 to 2.654 ns (skew 0.425 ns) at slow
and 0.962 to 1.162 ns (skew 0.200 ns) at fast, the same as on run s13.

5. Release Run
==============

Run release1.3 read the layout, RTL, bench and hand-off views of commit
2e79978, the layout that run full8 signed off. It applied sign-off's
release bars, accepted no open item (``signoff/pending`` is empty), held
the main figures to run full8's in ``runs/signoff.csv`` and held the
committed views to the ones rebuilt from the layout. It ended in SIGNOFF
PASS with 32 checks passed, in 44 minutes. These are its verdict lines.

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      13 of 13 items passed, 2 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  structure    7 of 7 items passed, 61 s
   PASS  antenna      1 of 1 items passed, 89 s
   PASS  grid         7 of 7 items passed, 138 s
   PASS  placement    3 of 3 items passed, 165 s
   PASS  equiv        6 of 6 items passed, 202 s
   PASS  crossings    12 of 12 items passed, 236 s
   PASS  bench        18 of 18 items passed, 285 s
   PASS  coverage     3 of 3 items passed, 386 s
   PASS  parasitics   3 of 3 items passed, 446 s
   PASS  electrical   28 of 28 items passed, 468 s
   PASS  slack        57 of 57 items passed, 483 s
   PASS  corners      15 of 15 items passed, 485 s
   PASS  power        5 of 5 items passed, 850 s
   PASS  constrained  26 of 26 items passed, 1025 s
   PASS  exceptions   3 of 3 items passed, 1025 s
   PASS  clocks       21 of 21 items passed, 1025 s
   PASS  sdc          32 of 32 items passed, 1026 s
   PASS  macros       19 of 19 items passed, 1191 s
   PASS  ir           2 of 2 items passed, 1265 s
   PASS  routing      6 of 6 items passed, 1382 s
   PASS  drc          3 of 3 items passed, 1495 s
   PASS  lvs          13 of 13 items passed, 1597 s
   PASS  gatesim      24 of 24 items passed, 1828 s
   PASS  mutants      2 of 2 items passed, 2014 s
   PASS  rtl          7 of 7 items passed, 2163 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       5 of 5 items passed, 177 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS plrx: 32 passed; not applicable: frozen, levels

Its figures equal run full8's, and its RTL check left the same 427 of
37,966 compare points to 20,000 random cycles. The project's own checks
then ran on its export and extraction and passed as on run full8:
the lane and clock reports at both corners, the capture report at both
corners (hclk +0.148 and +0.067 ns, afe_clk -0.181 and -0.050 ns from the
clk_core mean), utilization 56.65% at the start and 61.85% final (95,950
cells), the four-state check, and the scan shift simulation of all eight
chains (1,526 bits each, none wrong). The lane report of this export is
committed as ``handoff/lane_report.rst`` (lane spread 0.027 ns at slow,
release 1.2: 0.021 ns), and ``make spare_list`` on it rewrote
``handoff/spare_cells.csv``: the same 1,248 cells of the same types as the
release 1.1 list that it replaces, 46 of them moved by legalization by up
to 6.2 um.

A CI run (``bash .ci/run`` in a fresh clone of commit 2e79978 with an
empty HOME, started as the release run's own checks ran) passed 7 steps of
7 in 23 minutes.

6. AFE Lanes beside Release 1.2
===============================

The lane report of run full8's export is set beside the committed lane
report of release 1.2 (run release1.2) by ``scripts/lane_compare.py``.
Offsets are the lane's arrival at its capture flop against afe_clk's, in
ns; setup and hold are the lane's slack after the change.

.. list-table::
   :header-rows: 1

   * - Corner
     - Lane
     - Edge
     - Offset before
     - Offset after
     - Change (ps)
     - Setup after
     - Hold after
     - Result after
   * - slow_1p08V_125C
     - afe_data[0]
     - fall
     - +0.064
     - +0.069
     - +5
     - 1.942
     - 3.093
     - pass
   * - slow_1p08V_125C
     - afe_data[0]
     - rise
     - +0.089
     - +0.093
     - +4
     - 1.935
     - 3.110
     - pass
   * - slow_1p08V_125C
     - afe_data[1]
     - fall
     - +0.080
     - +0.088
     - +8
     - 1.923
     - 3.112
     - pass
   * - slow_1p08V_125C
     - afe_data[1]
     - rise
     - +0.106
     - +0.113
     - +7
     - 1.916
     - 3.130
     - pass
   * - slow_1p08V_125C
     - afe_data[2]
     - fall
     - +0.082
     - +0.096
     - +14
     - 1.910
     - 3.124
     - pass
   * - slow_1p08V_125C
     - afe_data[2]
     - rise
     - +0.107
     - +0.120
     - +13
     - 1.905
     - 3.141
     - pass
   * - slow_1p08V_125C
     - afe_frame
     - fall
     - +0.085
     - +0.095
     - +10
     - 1.915
     - 3.116
     - pass
   * - slow_1p08V_125C
     - afe_frame
     - rise
     - +0.110
     - +0.119
     - +9
     - 1.908
     - 3.133
     - pass
   * - fast_1p32V_m40C
     - afe_data[0]
     - fall
     - -0.032
     - -0.028
     - +4
     - 2.329
     - 2.968
     - pass
   * - fast_1p32V_m40C
     - afe_data[0]
     - rise
     - -0.014
     - -0.010
     - +4
     - 2.314
     - 2.987
     - pass
   * - fast_1p32V_m40C
     - afe_data[1]
     - fall
     - -0.027
     - -0.022
     - +5
     - 2.323
     - 2.974
     - pass
   * - fast_1p32V_m40C
     - afe_data[1]
     - rise
     - -0.008
     - -0.004
     - +4
     - 2.308
     - 2.993
     - pass
   * - fast_1p32V_m40C
     - afe_data[2]
     - fall
     - -0.027
     - -0.020
     - +7
     - 2.319
     - 2.977
     - pass
   * - fast_1p32V_m40C
     - afe_data[2]
     - rise
     - -0.008
     - +0.006
     - +14
     - 2.304
     - 2.995
     - pass
   * - fast_1p32V_m40C
     - afe_frame
     - fall
     - -0.026
     - -0.020
     - +6
     - 2.319
     - 2.976
     - pass
   * - fast_1p32V_m40C
     - afe_frame
     - rise
     - -0.007
     - +0.007
     - +14
     - 2.304
     - 2.995
     - pass

fast_1p32V_m40C: offsets -0.032 to -0.007 before, -0.028 to +0.007 after.
slow_1p08V_125C: offsets +0.064 to +0.110 before, +0.069 to +0.120 after.

afe_clk's own tree reaches its 686 registers at 1.262 to 1.329 ns (skew
0.068 ns) at slow and 0.558 to 0.600 ns (0.042 ns) at fast, against 0.051
and 0.049 ns in release 1.2, from the clock report on run full8. The lane
delay cells are those of the same step as in release 1.2, two on each
lane.

7. Memory Read and Input Paths
==============================

Worst setup slack of each memory's read path (from its clock pin) and of
its inputs at the slow corner, and worst hold of its inputs at the fast
corner, in ns, on the export and extraction of run release1.2 (before,
from ``runs/clock_measure12.rst``) and run full8 (after), functional
constraints. The hold margin of memory inputs in the ECO stage is 0.1 ns.

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Read setup, 1.2
     - Read setup, 1.3
     - Input setup, 1.2
     - Input setup, 1.3
     - Input hold, 1.2
     - Input hold, 1.3
   * - ``u_deinterleaver.deinterleave_ram0.sram/A_CLK``
     - +1.120
     - +1.126
     - +2.857
     - +1.578
     - +0.077
     - +0.143
   * - ``u_deinterleaver.deinterleave_ram1.sram/A_CLK``
     - +1.028
     - +1.046
     - +2.710
     - +2.248
     - +0.114
     - +0.158
   * - ``u_deinterleaver.deinterleave_ram2.sram/A_CLK``
     - +1.105
     - +1.110
     - +3.266
     - +2.269
     - +0.135
     - +0.150
   * - ``u_equalizer.channel_ram0.sram/A_CLK``
     - +1.816
     - +1.967
     - +1.884
     - +1.892
     - +0.024
     - +0.186
   * - ``u_equalizer.channel_ram1.sram/A_CLK``
     - +2.268
     - +2.271
     - +2.798
     - +2.616
     - +0.128
     - +0.181
   * - ``u_equalizer.channel_ram2.sram/A_CLK``
     - +2.312
     - +2.110
     - +2.211
     - +1.925
     - +0.081
     - +0.140
   * - ``u_fft.fft_ram0.sram/A_CLK``
     - +0.569
     - +0.737
     - +2.437
     - +2.439
     - +0.162
     - +0.194
   * - ``u_fft.fft_ram0.sram/B_CLK``
     - +0.568
     - +0.740
     - +2.437
     - +2.439
     - +0.162
     - +0.194
   * - ``u_fft.fft_ram1.sram/A_CLK``
     - +0.515
     - +0.700
     - +3.178
     - +3.159
     - +0.111
     - +0.157
   * - ``u_fft.fft_ram1.sram/B_CLK``
     - +0.514
     - +0.700
     - +3.178
     - +3.159
     - +0.111
     - +0.157
   * - ``u_fft.fft_ram2.sram/A_CLK``
     - +0.712
     - +0.760
     - +2.640
     - +2.744
     - +0.162
     - +0.180
   * - ``u_fft.fft_ram2.sram/B_CLK``
     - +0.699
     - +0.764
     - +2.640
     - +2.744
     - +0.162
     - +0.180
   * - ``u_viterbi.survivor_ram.sram/A_CLK``
     - +2.321
     - +2.228
     - +3.222
     - +2.640
     - +0.096
     - +0.161

No memory clock pin arrives later than in release 1.2 by more than its
read slack above +0.40 ns allows: the fft memories, whose reads were the
block's worst setup paths, now read with +0.70 to +0.76 ns.

8. Hold at the Fast Corner, Flow against Sign-off
=================================================

Sign-off's 20 worst hold endpoints at fast (functional constraints, on the
export and extraction of run s13, the same layout as run full8) against
the ECO stage's own table (``reports/final_hold_fast.tsv``), written by
``scripts/hold_compare.py``.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Sign-off (ns)
     - Flow (ns)
     - Flow less sign-off (ps)
   * - ``u_fft.multiplicand_cos[14]$_DFF_P_/SCD``
     - +0.0929
     - +0.0930
     - +0.1
   * - ``u_viterbi.metric[106]$_DFFE_PP_/SCD``
     - +0.0946
     - +0.0947
     - +0.1
   * - ``u_sample_fifo0.read_overflow$_DFF_PN0_/SCD``
     - +0.1000
     - +0.1001
     - +0.1
   * - ``u_viterbi.metric[379]$_DFFE_PP_/SCD``
     - +0.1009
     - +0.1010
     - +0.1
   * - ``u_viterbi.metric[299]$_DFFE_PP_/SCD``
     - +0.1010
     - +0.1011
     - +0.1
   * - ``u_equalizer.product_ii[17]$_DFF_P_/SCD``
     - +0.1028
     - +0.1029
     - +0.1
   * - ``u_equalizer.stage[12][13]$_DFF_PN0_/SCD``
     - +0.1033
     - +0.1032
     - -0.1
   * - ``u_equalizer.writeback_real[15]$_DFF_PN0_/SCD``
     - +0.1041
     - +0.1043
     - +0.2
   * - ``u_decimator.fetch_b[16]$_DFF_P_/SCD``
     - +0.1043
     - +0.1044
     - +0.1
   * - ``u_decimator.g_history[0].front[109]$_DFF_P_/SCD``
     - +0.1052
     - +0.1052
     - +0.0
   * - ``u_viterbi.metric[104]$_DFFE_PP_/SCD``
     - +0.1058
     - +0.1060
     - +0.2
   * - ``u_demapper.soft_count[1]$_DFF_PN0_/SCD``
     - +0.1067
     - +0.1072
     - +0.5
   * - ``u_equalizer.stage[2][10]$_DFF_PN0_/SCD``
     - +0.1067
     - +0.1068
     - +0.1
   * - ``u_viterbi.staged_metric[15]$_DFFE_PP_/SCD``
     - +0.1071
     - +0.1071
     - +0.0
   * - ``scan_lockup_0/D``
     - +0.1074
     - +0.1074
     - +0.0
   * - ``u_equalizer.stage[2][9]$_DFF_PN0_/SCD``
     - +0.1075
     - +0.1076
     - +0.1
   * - ``u_viterbi.metric[176]$_DFFE_PP_/SCD``
     - +0.1076
     - +0.1077
     - +0.1
   * - ``u_fft.multiplicand_cos[15]$_DFF_P_/SCD``
     - +0.1077
     - +0.1077
     - +0.0
   * - ``u_viterbi.metric[82]$_DFFE_PP_/SCD``
     - +0.1077
     - +0.1078
     - +0.1
   * - ``u_decimator.fetch_b[11]$_DFF_P_/SCD``
     - +0.1078
     - +0.1079
     - +0.1

Largest difference 0.5 ps over 20 endpoints; 0 of sign-off's 20 worst not in the flow's table. Worst: sign-off +0.0929 ns, flow +0.0930 ns.

9. Power by Group
=================

Sign-off's per-instance power (typical corner, the workload's activity),
grouped by ``scripts/power_groups.py``, before and after. The clock
network holds the trunk, tree, balance and feed buffers, the clock gates
and the clock multiplexers.

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.2, run release1.2 (mW, cells)
     - First layout, run t1p (mW)
     - Release 1.3, run p13 (mW, cells)
   * - clock network
     - 17.38 (2,069)
     - 18.47
     - 17.60 (2,062)
   * - registers
     - 45.16 (12,114)
     - not kept
     - 45.13 (12,147)
   * - memories
     - 4.45 (10)
     - not kept
     - 4.45 (10)
   * - logic
     - 14.83 (222,161)
     - not kept
     - 14.81 (222,438)
   * - total
     - 81.83
     - 82.92
     - 81.99

10. What Moved and Why
======================

Skew. In release 1.2 the spread was 0.19 ns of early memory pins below
the earliest register, about 0.2 ns of late band B1 taps behind two or
three balance buffers, and small tree buffers on long wires inside the
taps. In release 1.3 the latest sink came 0.173 ns earlier at slow (2.827
to 2.654 ns) and the earliest 0.023 ns earlier (2.252 to 2.229 ns, now
the clock pin of channel_ram1). The band B1 taps ewe and eww carry 2
balance buffers where they had 3, and wee none where it had 2, and the
cells above the latest sinks were grown. The tap outputs now spread by 0.094 ns (1.594 to 1.688 ns)
against 0.071 ns, since balance is no longer judged by the tap's mean.
The spread of free registers is 2.397 to 2.654 ns, of gated registers
2.317 to 2.625 ns and of memory pins 2.229 to 2.545 ns. The latest sink
(``u_decimator.resolve_real[24]``, tap ctrunk_b1_eww_1) now lies where
the clock stage read the least: its estimate for that tap was 97 ps
early, and the trim stage took 34 ps of it back on the extraction.

Wire model. The clock stage's own reading, with the trunk model, came
within -26 to +97 ps of the extracted sinks tap by tap (section 11); in
release 1.2 its standard-model reading lay 0.17 to 0.25 ns late.

Hold. The ECO stage now reads the same parasitics that sign-off reads at
fast, to 0.5 ps over the 20 worst endpoints. Its margin of 0.04 ns and
the 0.1 ns at memory inputs lifted the worst memory input from +0.024 to
+0.140 ns; the worst hold of the block, +0.093 ns, is a scan connection
that no repair may buffer, and it stays where the tree leaves it.

Memory inputs. Their worst setup fell from +1.884 ns (channel_ram0) to
+1.578 ns (deinterleave_ram0, from +2.857 ns), still well inside the
period. The path was not traced; the hold repair at memory inputs on the
per-corner extraction is the likely cause.

Setup fell from +0.514 to +0.448 ns, above the +0.40 ns target. The
worst path is no longer a memory read but the equalizer ring's rotate
path (``u_equalizer.ring_real[10]`` to ``u_ring.rotated_imag[9]``), the
kind of path that bound release 1.1; it was not traced further. The
fft memory reads gained 0.06 to 0.19 ns: their clock pins, in the taps
that lost balance buffers, arrive earlier (fft_ram1 from 2.762 to 2.525 ns;
the four pins of fft_ram0 and fft_ram2 from 2.626 to 2.764 ns to 2.497 to
2.545 ns), and their capturing registers moved less. No memory clock pin
arrives later than in release 1.2, but the survivor memory's by 1 ps
(2.289 to 2.290 ns), whose read keeps +2.23 ns.

Power rose by 0.16 mW, 0.22 mW of it in the clock network (38 balance
buffers, 124 cells grown for insertion, 10 trims for skew in the clock
stage and 3 in the trim stage), inside the target.

11. Tables
==========

The tables below were written by ``scripts/clock_measure.py`` from
``scripts/clock_measure.tcl`` sessions on the export and extraction of run
s13 (r13_ext_slow, r13_ext_fast; the layout of run full8), the same
layout estimated from placement (r13_plc_slow), and the clock stage's
database estimated from placement with the standard model (r13_cts_slow,
r13_cts_fast). The tap-by-tap table of the clock stage's own reading was
taken from its log.

Skew and insertion at the slow corner
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Model
     - Sinks
     - Earliest
     - Latest
     - Skew
     - Mean
     - Tap spread
     - Below tap
   * - r13_ext_slow
     - 10954
     - 2.229
     - 2.654
     - 0.425
     - 2.555
     - 0.094 (1.594 to 1.688)
     - 0.568 to 1.058
   * - r13_plc_slow
     - 10954
     - 2.334
     - 2.805
     - 0.470
     - 2.648
     - 0.116 (1.674 to 1.790)
     - 0.569 to 1.056
   * - r13_cts_slow
     - 10954
     - 2.498
     - 2.969
     - 0.470
     - 2.831
     - 0.108 (1.832 to 1.940)
     - 0.573 to 1.082

* r13_ext_slow: earliest ``u_equalizer.channel_ram1.sram/A_CLK``, latest ``u_decimator.resolve_real[24]$_DFF_P_/CLK``
* r13_plc_slow: earliest ``u_equalizer.channel_ram1.sram/A_CLK``, latest ``u_rs_decoder.buffer[14]$_DFFE_PP_/CLK``
* r13_cts_slow: earliest ``u_deinterleaver.deinterleave_ram2.sram/A_CLK``, latest ``u_rs_decoder.buffer[14]$_DFFE_PP_/CLK``

By kind at the slow corner
--------------------------

.. list-table::
   :header-rows: 1

   * - Model
     - free (count, earliest to latest)
     - gated (count, earliest to latest)
     - memory (count, earliest to latest)
   * - r13_ext_slow
     - 5673, 2.397 to 2.654
     - 5268, 2.317 to 2.625
     - 13, 2.229 to 2.545
   * - r13_plc_slow
     - 5673, 2.500 to 2.739
     - 5268, 2.393 to 2.805
     - 13, 2.334 to 2.597
   * - r13_cts_slow
     - 5673, 2.665 to 2.914
     - 5268, 2.561 to 2.969
     - 13, 2.498 to 2.843

Skew and insertion at the fast corner
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Model
     - Sinks
     - Earliest
     - Latest
     - Skew
     - Mean
     - Tap spread
     - Below tap
   * - r13_ext_fast
     - 10954
     - 0.962
     - 1.161
     - 0.200
     - 1.113
     - 0.043 (0.706 to 0.749)
     - 0.252 to 0.456
   * - r13_cts_fast
     - 10954
     - 1.248
     - 1.531
     - 0.282
     - 1.418
     - 0.041 (0.959 to 1.000)
     - 0.256 to 0.563

* r13_ext_fast: earliest ``u_equalizer.channel_ram1.sram/A_CLK``, latest ``u_core_reset_sync.stage2$_DFF_PN0_/CLK``
* r13_cts_fast: earliest ``u_deinterleaver.deinterleave_ram2.sram/A_CLK``, latest ``u_core_reset_sync.stage2$_DFF_PN0_/CLK``

By kind at the fast corner
--------------------------

.. list-table::
   :header-rows: 1

   * - Model
     - free (count, earliest to latest)
     - gated (count, earliest to latest)
     - memory (count, earliest to latest)
   * - r13_ext_fast
     - 5673, 1.049 to 1.161
     - 5268, 1.014 to 1.159
     - 13, 0.962 to 1.087
   * - r13_cts_fast
     - 5673, 1.313 to 1.531
     - 5268, 1.282 to 1.530
     - 13, 1.248 to 1.396

Taps on the extracted layout, slow corner
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - Tap
     - Sinks
     - Tap out
     - Earliest
     - Mean
     - Latest
     - Latest free
     - Latest gated
     - Memory pins
     - Levels/balance
     - Latest sink
   * - ctrunk_b1_eww_1
     - 645
     - 1.596
     - 2.484
     - 2.586
     - 2.654
     - 2.654
     - -
     - -
     - 3/2
     - ``u_decimator.resolve_real[24]$_DFF_P_/CLK`` (1512, 1333)
   * - ctrunk_b1_ewe_1
     - 438
     - 1.599
     - 2.495
     - 2.567
     - 2.639
     - 2.639
     - -
     - 2.497 2.497 2.543 2.545
     - 3/2
     - ``u_decimator.pre_real[15]$_DFF_P_/CLK`` (1827, 1310)
   * - ctrunk_b1_wew_1
     - 586
     - 1.603
     - 2.309
     - 2.599
     - 2.639
     - 2.639
     - -
     - 2.309
     - 3/2
     - ``u_equalizer.writeback_real[0]$_DFF_PN0_/CLK`` (700, 867)
   * - ctrunk_b2_wew_1
     - 229
     - 1.680
     - 2.547
     - 2.575
     - 2.628
     - 2.628
     - -
     - -
     - 2/4
     - ``u_deinterleaver.deinterleave_ram2.read_data[58]$_DFF_P_/CLK`` (737, 247)
   * - ctrunk_b2_ewe_1
     - 1268
     - 1.688
     - 2.529
     - 2.593
     - 2.625
     - 2.615
     - 2.625
     - -
     - 6/0
     - ``u_viterbi.metric[561]$_DFFE_PP_/CLK`` (1874, 456)
   * - ctrunk_b2_eww_1
     - 287
     - 1.678
     - 2.551
     - 2.571
     - 2.624
     - 2.624
     - -
     - -
     - 2/4
     - ``u_viterbi.byte_word_data[56]$_DFFE_PP_/CLK`` (1309, 436)
   * - ctrunk_b2_wee_1
     - 582
     - 1.688
     - 2.341
     - 2.558
     - 2.619
     - 2.571
     - 2.619
     - 2.341
     - 6/0
     - ``u_rs_decoder.buffer[14]$_DFFE_PP_/CLK`` (52, 350)
   * - ctrunk_b1_eew_1
     - 3688
     - 1.628
     - 2.494
     - 2.564
     - 2.615
     - 2.603
     - 2.615
     - -
     - 6/0
     - ``u_decimator.g_history[0].front[505]$_DFF_P_/CLK`` (2043, 1389)
   * - ctrunk_b1_wwe_1
     - 763
     - 1.599
     - 2.462
     - 2.551
     - 2.611
     - 2.611
     - -
     - -
     - 3/2
     - ``u_equalizer.weight_real[9][0]$_DFF_P_/CLK`` (365, 1223)
   * - ctrunk_b2_wwe_1
     - 195
     - 1.676
     - 2.244
     - 2.558
     - 2.609
     - 2.609
     - -
     - 2.244 2.244
     - 2/4
     - ``u_deinterleaver.pack_data[13]$_DFFE_PP_/CLK`` (444, 350)
   * - ctrunk_b2_eew_1
     - 83
     - 1.683
     - 2.290
     - 2.547
     - 2.605
     - 2.605
     - -
     - 2.290
     - 2/4
     - ``u_viterbi.decision_data[0]$_DFFE_PP_/CLK`` (2002, 191)
   * - ctrunk_b1_eee_1
     - 23
     - 1.594
     - 2.559
     - 2.564
     - 2.572
     - 2.572
     - -
     - -
     - 2/6
     - ``u_core_reset_sync.stage2$_DFF_PN0_/CLK`` (2189, 799)
   * - ctrunk_b1_www_1
     - 672
     - 1.598
     - 2.229
     - 2.522
     - 2.570
     - 2.570
     - -
     - 2.229 2.485
     - 4/1
     - ``u_demapper.scaled[2][27]$_DFF_P_/CLK`` (234, 872)
   * - ctrunk_b2_www_1
     - 109
     - 1.675
     - 2.476
     - 2.523
     - 2.560
     - 2.560
     - -
     - -
     - 2/4
     - ``u_deinterleaver.rs_read_data[36]$_DFFE_PP_/CLK`` (237, 327)
   * - ctrunk_b1_wee_1
     - 1140
     - 1.620
     - 2.317
     - 2.476
     - 2.543
     - 2.543
     - 2.531
     - 2.525 2.525
     - 4/0
     - ``u_fft.fft_ram1.collar.expected2[1]$_DFF_PN0_/CLK`` (1074, 1348)
   * - ctrunk_b2_eee_1
     - 246
     - 1.683
     - 2.397
     - 2.452
     - 2.513
     - 2.513
     - -
     - -
     - 2/3
     - ``u_stream_out.dec_data[11]$_DFFE_PN0P_/CLK`` (2485, 210)

Clock stage reading against the extracted layout, tap by tap
-------------------------------------------------------------

Each tap's earliest and latest sink at slow as the clock stage read them
after tap balance, on its own wire models (``4_cts.log``), against the
extracted layout (r13_ext_slow). The stage's 10 trims for skew and the
trim stage's 3 trims came after this reading.

.. list-table::
   :header-rows: 1

   * - Tap
     - Sinks
     - Clock stage (ns)
     - Extracted (ns)
     - Earliest, change (ps)
     - Latest, change (ps)
   * - ctrunk_b1_eee_1
     - 23
     - 2.527 to 2.539
     - 2.559 to 2.572
     - +32
     - +33
   * - ctrunk_b1_eew_1
     - 3688
     - 2.520 to 2.620
     - 2.494 to 2.615
     - -26
     - -5
   * - ctrunk_b1_ewe_1
     - 438
     - 2.424 to 2.577
     - 2.495 to 2.639
     - +71
     - +62
   * - ctrunk_b1_eww_1
     - 645
     - 2.430 to 2.557
     - 2.484 to 2.654
     - +54
     - +97
   * - ctrunk_b1_wee_1
     - 1140
     - 2.308 to 2.499
     - 2.317 to 2.543
     - +10
     - +44
   * - ctrunk_b1_wew_1
     - 586
     - 2.260 to 2.563
     - 2.309 to 2.639
     - +49
     - +76
   * - ctrunk_b1_wwe_1
     - 763
     - 2.415 to 2.582
     - 2.462 to 2.611
     - +47
     - +29
   * - ctrunk_b1_www_1
     - 672
     - 2.214 to 2.546
     - 2.229 to 2.570
     - +15
     - +24
   * - ctrunk_b2_eee_1
     - 246
     - 2.416 to 2.529
     - 2.397 to 2.513
     - -19
     - -16
   * - ctrunk_b2_eew_1
     - 83
     - 2.299 to 2.605
     - 2.290 to 2.605
     - -9
     - -0
   * - ctrunk_b2_ewe_1
     - 1268
     - 2.501 to 2.595
     - 2.529 to 2.625
     - +28
     - +30
   * - ctrunk_b2_eww_1
     - 287
     - 2.547 to 2.602
     - 2.551 to 2.624
     - +4
     - +22
   * - ctrunk_b2_wee_1
     - 582
     - 2.329 to 2.595
     - 2.341 to 2.619
     - +12
     - +24
   * - ctrunk_b2_wew_1
     - 229
     - 2.535 to 2.613
     - 2.547 to 2.628
     - +12
     - +15
   * - ctrunk_b2_wwe_1
     - 195
     - 2.243 to 2.585
     - 2.244 to 2.609
     - +1
     - +24
   * - ctrunk_b2_www_1
     - 109
     - 2.465 to 2.526
     - 2.476 to 2.560
     - +11
     - +34

Placement estimate against the extracted layout, tap by tap
-----------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Tap
     - Tap out
     - Sinks, least
     - Sinks, mean
     - Sinks, most
   * - ctrunk_b1_eee_1
     - +0.085
     - +0.149
     - +0.156
     - +0.162
   * - ctrunk_b1_eew_1
     - +0.085
     - +0.042
     - +0.096
     - +0.135
   * - ctrunk_b1_ewe_1
     - +0.080
     - +0.031
     - +0.053
     - +0.077
   * - ctrunk_b1_eww_1
     - +0.083
     - +0.018
     - +0.046
     - +0.069
   * - ctrunk_b1_wee_1
     - +0.075
     - +0.031
     - +0.067
     - +0.096
   * - ctrunk_b1_wew_1
     - +0.074
     - +0.059
     - +0.075
     - +0.088
   * - ctrunk_b1_wwe_1
     - +0.076
     - +0.040
     - +0.081
     - +0.120
   * - ctrunk_b1_www_1
     - +0.076
     - +0.066
     - +0.107
     - +0.153
   * - ctrunk_b2_eee_1
     - +0.095
     - +0.116
     - +0.123
     - +0.141
   * - ctrunk_b2_eew_1
     - +0.094
     - +0.084
     - +0.094
     - +0.101
   * - ctrunk_b2_ewe_1
     - +0.102
     - +0.083
     - +0.122
     - +0.168
   * - ctrunk_b2_eww_1
     - +0.099
     - +0.078
     - +0.099
     - +0.123
   * - ctrunk_b2_wee_1
     - +0.097
     - +0.093
     - +0.134
     - +0.186
   * - ctrunk_b2_wew_1
     - +0.093
     - +0.057
     - +0.091
     - +0.114
   * - ctrunk_b2_wwe_1
     - +0.099
     - +0.076
     - +0.092
     - +0.111
   * - ctrunk_b2_www_1
     - +0.099
     - +0.087
     - +0.110
     - +0.128

12. Not Checked
===============

No capture cycle was simulated; the scan shift simulation shifts only.
The flow's hold table covers its 20 worst endpoints in func, shift and
capture at fast; sign-off's table in section 8 is that of the functional
constraints. The typical-corner views were not compared with flat timing.
Density was not checked, since the block draws no metal fill.
