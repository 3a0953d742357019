..
   ============================================================================
   release1_1.rst
   Release run of Awaji-PLRX 1.1
   ============================================================================

===========================
Release Run of Release 1.1
===========================

Run release1.1 is the release run of release 1.1. It read the layout, RTL,
bench and hand-off views of commit 40bfc8e, the same layout that run full5
signed off (``runs/full5.rst``). It ran with::

   make signoff SIGNOFF_OUT=build/signoff/release1.1 SIGNOFF_ARGS=--release THREADS=10

so sign-off applied its release bars, accepted no open item
(``signoff/pending`` is empty), held the main figures to those of run full5
in ``runs/signoff.csv`` and held the committed views in ``handoff/`` to the
ones rebuilt from the layout. It ended in SIGNOFF PASS with 32 checks
passed, in 67 minutes beside other jobs, and the whole command with the
project's own checks took 84 minutes. The faults check applied, and the
memory test run failed on each of the five planted memory faults. These
are its verdict lines.

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 3 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  size         2 of 2 items passed, 31 s
   PASS  placement    3 of 3 items passed, 74 s
   PASS  structure    7 of 7 items passed, 116 s
   PASS  antenna      1 of 1 items passed, 214 s
   PASS  grid         7 of 7 items passed, 217 s
   PASS  crossings    10 of 10 items passed, 339 s
   PASS  equiv        6 of 6 items passed, 395 s
   PASS  bench        18 of 18 items passed, 666 s
   PASS  parasitics   3 of 3 items passed, 763 s
   PASS  electrical   19 of 19 items passed, 764 s
   PASS  slack        42 of 42 items passed, 769 s
   PASS  corners      12 of 12 items passed, 771 s
   PASS  coverage     3 of 3 items passed, 1248 s
   PASS  exceptions   3 of 3 items passed, 1286 s
   PASS  constrained  19 of 19 items passed, 1286 s
   PASS  clocks       16 of 16 items passed, 1287 s
   PASS  sdc          23 of 23 items passed, 1288 s
   PASS  macros       19 of 19 items passed, 1508 s
   PASS  routing      6 of 6 items passed, 2063 s
   PASS  lvs          13 of 13 items passed, 2345 s
   PASS  power        5 of 5 items passed, 2468 s
   PASS  drc          3 of 3 items passed, 3007 s
   PASS  gatesim      24 of 24 items passed, 3154 s
   PASS  ir           2 of 2 items passed, 3167 s
   PASS  mutants      2 of 2 items passed, 3610 s
   PASS  rtl          7 of 7 items passed, 3632 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       5 of 5 items passed, 386 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_eq_tones_per_cycle=1 synth_cells=70081 die_area_um2=4.4919e+06 core_area_um2=4.3994e+06 cell_area_um2=1.5076e+06 wire_length_um=6.8694e+06 power_mw=81.845 period_ns=8.333 setup_slack_ns=0.46212 hold_slack_ns=0.038037 timed_endpoints=50717 exceptions=14 excepted_endpoints=532 max_delays_ns=8.333
   SIGNOFF PASS plrx: 32 passed; not applicable: frozen, levels

The project's own checks then ran on the run's export and extraction and
printed these lines.

::

   lanes: 0 failures at slow_1p08V_125C
   lanes: 0 failures at fast_1p32V_m40C
   clocks: 0 failures at slow_1p08V_125C
   clocks: 0 failures at fast_1p32V_m40C
   PASS utilization:start 56.65% against 56% +- 1
   utilization: final 61.73% of build/signoff/release1.1/layout/final.def (95507 cells 1507567 um2, macros 1207988 um2, core 4399430 um2)
   xcheck: PASS, no control output unknown in 200 core cycles after reset
   scan: 48 spare flops off the chains (spare_*): spare flop, kept off the chains for a later metal-only change
   scan: PASS, 8 chains shifted 1526 bits each

The lane report of this export is committed as ``handoff/lane_report.rst``.
Its figures, and the clock report's, equal those of run full5 on the same
layout.

Not part of this run: the kit's extra DRC rules, which a release of a block
of this size leaves out (``runs/drc_extra.rst`` gives the separate run on
this layout), and density, since no fill is drawn. The RTL check rested 527
of its 37,966 compare points on 20,000 random cycles.
