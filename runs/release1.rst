..
   ============================================================================
   release1.rst
   Release run of Awaji-PLRX 1.0
   ============================================================================

===========================
Release Run of Release 1.0
===========================

Run release1 is the release run of the frozen design. It read the layout,
RTL and hand-off views of commit 51e98b5, the same layout that run full4
signed off (``runs/closure.rst``), with the bench of that commit, which adds
one check to test=reset_ahb (hresetn on a write waiting behind a draining
handshake). It ran with::

   make signoff SIGNOFF_OUT=build/signoff/release1 SIGNOFF_ARGS=--release THREADS=8

so sign-off applied its release bars, accepted no open item
(``signoff/pending`` is empty), held the main figures to those of run full4
in ``runs/signoff.csv`` and held the committed views in ``handoff/`` to the
ones rebuilt from the layout. It ended in SIGNOFF PASS with 31 checks
passed, in 78 minutes beside other jobs. These are its verdict lines.

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      9 of 9 items passed, 3 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  placement    3 of 3 items passed, 64 s
   PASS  structure    7 of 7 items passed, 104 s
   PASS  antenna      1 of 1 items passed, 158 s
   PASS  grid         7 of 7 items passed, 369 s
   PASS  equiv        6 of 6 items passed, 486 s
   PASS  bench        18 of 18 items passed, 594 s
   PASS  coverage     3 of 3 items passed, 604 s
   PASS  crossings    10 of 10 items passed, 608 s
   PASS  parasitics   3 of 3 items passed, 733 s
   PASS  electrical   19 of 19 items passed, 734 s
   PASS  slack        42 of 42 items passed, 800 s
   PASS  corners      12 of 12 items passed, 804 s
   PASS  exceptions   3 of 3 items passed, 1134 s
   PASS  clocks       16 of 16 items passed, 1134 s
   PASS  constrained  19 of 19 items passed, 1134 s
   PASS  sdc          23 of 23 items passed, 1135 s
   PASS  lvs          13 of 13 items passed, 2420 s
   PASS  power        5 of 5 items passed, 2481 s
   PASS  routing      6 of 6 items passed, 2797 s
   PASS  macros       19 of 19 items passed, 3013 s
   PASS  drc          3 of 3 items passed, 3227 s
   PASS  ir           2 of 2 items passed, 3239 s
   PASS  gatesim      24 of 24 items passed, 3880 s
   PASS  mutants      2 of 2 items passed, 4264 s
   PASS  rtl          7 of 7 items passed, 4609 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_eq_tones_per_cycle=1 synth_cells=68250 die_area_um2=4.4919e+06 core_area_um2=4.3994e+06 cell_area_um2=1.4589e+06 wire_length_um=6.3991e+06 power_mw=78.974 period_ns=8.333 setup_slack_ns=0.65705 hold_slack_ns=0.054584 timed_endpoints=49084 exceptions=14 excepted_endpoints=532 max_delays_ns=8.333
   SIGNOFF PASS plrx: 31 passed; not applicable: frozen, levels, faults

The project's own checks then ran on the run's export and extraction and
printed these lines. The whole command took 90 minutes.

::

   lanes: 0 failures at slow_1p08V_125C
   lanes: 0 failures at fast_1p32V_m40C
   clocks: 0 failures at slow_1p08V_125C
   clocks: 0 failures at fast_1p32V_m40C
   PASS utilization:start 55.95% against 56% +- 1
   utilization: final 60.62% of build/signoff/release1/layout/final.def (91691 cells 1458950 um2, macros 1207988 um2, core 4399430 um2)
   xcheck: PASS, no control output unknown in 200 core cycles after reset
   scan: PASS, 8 chains shifted 1496 bits each

The lane report of this export is committed as ``handoff/lane_report.rst``.
Its figures, and the clock report's, equal those of run full4 on the same
layout.

Not part of this run: the kit's extra DRC rules, which a release of a block
of this size leaves out and which ran clean separately
(``runs/drc_extra.rst``), and density, since no fill is drawn. The RTL
check rested 517 of its 37,153 compare points on 20,000 random cycles.
