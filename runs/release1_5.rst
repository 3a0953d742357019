..
   ============================================================================
   release1_5.rst
   Release 1.5 receiver mends, runs t15a to t15c, full11, full12, release1.5
   ============================================================================

===============================================================
Release 1.5 Receiver Mends and Runs full11, full12, release1.5
===============================================================

Release 1.5 mends four faults of release 1.4 that were seen at the block's
ports or in a simulation of the AHB slave and bridge, and makes the
equalizer throughput check able to fail. The release 1.3 sources in
``rtl/``, ``tb/`` and ``tests/`` stay as they are. Every change is a patch
in ``eco/`` that ``make sources`` applies, after the release 1.4 patch, to
a copy under ``build/src``, and the block is synthesized and laid out from
that copy. The mends add registers and ports to five units, more than the
spare cells of the release 1.3 layout could take, so the layout is a new
run of the unchanged flow from synthesis to GDS, on the fixed outline.

The layout was built and signed off by::

   make gds handoff THREADS=8
   make signoff SIGNOFF_OUT=build/signoff/full11 THREADS=8
   make signoff SIGNOFF_OUT=build/signoff/full12 SIGNOFF_ARGS=--record THREADS=12
   make signoff SIGNOFF_OUT=build/signoff/release1.5 SIGNOFF_ARGS=--release THREADS=12

1. Faults and Mends
===================

Each mend comes with a test of the patched bench that failed on the
release 1.4 sources and passes on release 1.5 (``tb/README.rst``,
section 9, gives every figure).

.. list-table::
   :header-rows: 1
   :widths: 22 30 30 18

   * - Fault
     - Cause
     - Mend
     - Test
   * - W written by the host after a phase read idle was overwritten
       (70 of 256 tones at once, 245 later)
     - The period in which frame_done came handed its symbol on as the
       phase went idle, so its FFT, sweep and W write-back ran after STATUS
       read idle
     - ``eco/rtl_frame_end.patch``: that period hands no symbol on; a
       stopped phase reads running until its handed halves are released,
       and a half is released with its last write-back
     - lagged_phases +lag=276 +lag_mask=6
   * - A memory test start was taken with blocks in flight (a block left
       with dec_error 1 and 238 of 239 bytes wrong; one held by dec_ready
       0 with dec_error 0 and 231 wrong)
     - The refusal looked only at the phases' states
     - ``eco/rtl_mbist_start.patch``: the FFT, equalizer, demapper and
       deinterleaver report busy flops, and a start is refused while any of
       them or dec_valid is 1
     - workload (input A), mixed_maps (input B)
   * - A clean full-scale frame at AFE gain code 4 to 7 was not decoded
     - The FFT halved at all 8 stages, so Y was 2 to 3 LSB at code 7 and
       W would have needed several hundred
     - ``eco/rtl_gain_range.patch``: stages 0, 2 and 4 halve, Y = DFT/8;
       Z saturates from the full product width
     - workload, both lagged_phases runs (codes 0 to 7)
   * - hresetn asserted at a launch edge could split the launch (previous
       write repeated and the bus hung, or a write to 0x0208 of neither
       transfer)
     - launch, formed from flops that hresetn clears asynchronously,
       loaded 52 flops that it does not clear
     - ``eco/rtl_bus_reset.patch``: request_level alone decides, one edge
       after the fields load, from a flag that hresetn clears
     - ``make ahb_unit`` (24 of 114 cases fail on the release 1.3 slave
       and bridge, ``make ahb_unit_bad``)
   * - The equalizer throughput figure could not fail
     - SWEEP_TONES and SWEEP_CYCLES count the same cycles
     - No RTL change. The workload run checks 768 tone slots a full sweep
       and bounds the rate against its own clock
     - workload; ``eco/faults/eq_sweep_longer.patch`` fails it

The bench loads the case files' W divided by 32, since the case files give
W for the reference model's Y = DFT/256, and the lms_update tone is an
eighth of its former amplitude. In run ahb_access the two reads of
SAMPLE_COUNT were 156 ns apart against an AFE word every 208 ns, so the
check that the count rises raced the bus timing: it failed on the mended
bridge, which takes one hclk cycle more for an access that finds the
handshake idle, and in a probe on the release 1.4 RTL with 2 to 11 hclk
cycles of host delay. A pause of 16 hclk cycles now separates the reads.

2. Trial Layouts
================

Each trial ran ``make gds`` on the patched copy with the patches named,
and sign-off's slack and electrical checks on the result.

.. list-table::
   :header-rows: 1
   :widths: 12 40 16 16 16

   * - Run
     - Patches
     - Setup (ns)
     - Hold (ns)
     - Electrical
   * - t15a
     - release 1.4 only, laid out anew
     - +0.657
     - +0.102
     - pass
   * - t15b
     - and frame end, memory test start, bus reset (flow's own report)
     - +0.638
     - +0.099
     - not run
   * - t15c
     - all four mends
     - +0.405
     - +0.103
     - pass

The flow's unchanged scripts met timing from the first run. The worst
setup path of t15c and of the sign-off runs is the LMS update's multiplier
in the equalizer (``error_real`` to ``update_rr``), which no mend changed,
so the lower margin comes from the new placement rather than from a longer
path. Each layout ran from synthesis to GDS in about five minutes on 4 to 6
threads.

3. Sign-off Runs
================

Run full11 was the first whole run of the release 1.5 layout. Every check
passed except record, which held the new layout's figures to release 1.3's
recorded ones and failed only on the wire length (6.725e6 um against
6.879e6 within 1.38e5), as a new layout must. Run full12 ran with
``--record`` on the same layout and sources and wrote the plrx rows of
``runs/signoff.csv``. Run release1.5 ran with ``--release`` on the release
commit.

Run full12 ended in SIGNOFF PASS after 42 minutes (with the project's
checks), beside the extra-rules DRC run drc_extra15. Its last lines were
these.

::

   PASS  mutants      2 of 2 items passed, 1685 s
   PASS  rtl          7 of 7 items passed, 1924 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       7 of 7 items passed, 164 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_eq_tones_per_cycle=1 synth_cells=70193 die_area_um2=4.4919e+06 core_area_um2=4.3994e+06 cell_area_um2=1.5174e+06 wire_length_um=6.7251e+06 power_mw=82.004 period_ns=8.333 setup_slack_ns=0.40531 hold_slack_ns=0.1029 timed_endpoints=87283 exceptions=18 excepted_endpoints=532 max_delays_ns=8.333
   SIGNOFF PASS plrx: 31 passed; not applicable: frozen, levels, record

The worst setup path is ``u_equalizer.error_real[0]`` to
``u_equalizer.update_rr[32]`` (+0.405 ns, func, slow), and hold is
+0.307, +0.181 and +0.103 ns at slow, typical and fast in every mode. The
worst slew is 0.748 ns at slow, on ``u_sample_fifo2.memory[50]``'s SCE
pin. The faults check caught all seven planted faults. The longer sweep
was caught by run test=workload, whose first error is phase 0's first
block received wrong, ahead of the sweep count. The mutants check caught
27 of 30 over all modules and 17 of 20 in control logic (one of each
proved equivalent and replaced). Its six survivors, 0, 1 and 4 over all
modules and 91, 94 and 105 in control logic, are the six that the bench
notes list for release 1.3 (section 6.3). The RTL check left 418 of 37,996
compare points to 20,000 random cycles. The twelve bench runs took 66 s
together on the loaded machine (38.8 s in a bench run alone).

The project's own checks (``make checks``) on its export printed these
lines.

::

   lanes: 0 failures at slow_1p08V_125C
   lanes: 0 failures at fast_1p32V_m40C
   clocks: 0 failures at slow_1p08V_125C
   clocks: 0 failures at fast_1p32V_m40C
   capture_report: 0 failures at slow_1p08V_125C
   capture_report: 0 failures at fast_1p32V_m40C
   utilization: start 56.68% of build/flow/1_floorplan.def (70193 cells 1285680 um2, macros 1207988 um2, core 4399430 um2)
   utilization: final 61.95% of build/signoff/full12/layout/final.def (96752 cells 1517410 um2, macros 1207988 um2, core 4399430 um2)
   xcheck: PASS, no control output unknown in 200 core cycles after reset
   scan: 11700 flops in 8 chains
   scan: PASS, 8 chains shifted 1527 bits each

The hand-off lane report and spare-cell list were written from this
export (``make handoff_lanes`` and ``make spare_list``, 48 clusters, none
used), and the views in ``handoff/`` are those that make built from the
layout, which sign-off's rebuilt check held to the committed ones (13 of
13).


4. Release Run
==============

Run release1.5 read the layout, patched sources, bench and hand-off views
of commit 591bc97 in the same build folder (``final.def`` md5
0b8fb87213d4dc3773d762029dee4986). It ended in SIGNOFF PASS with 32
checks passed, frozen and levels not applicable, in about 45 minutes,
beside drc_extra15 and the CI run. Its record check held its figures to
the plrx rows of ``runs/signoff.csv`` (run full12) and passed, 16 of 16.

::

   PASS  record       16 of 16 items passed, 0 s
   figures: bench_eq_tones_per_cycle=1 synth_cells=70193 die_area_um2=4.4919e+06 core_area_um2=4.3994e+06 cell_area_um2=1.5174e+06 wire_length_um=6.7251e+06 power_mw=82.004 period_ns=8.333 setup_slack_ns=0.40531 hold_slack_ns=0.1029 timed_endpoints=87283 exceptions=18 excepted_endpoints=532 max_delays_ns=8.333
   SIGNOFF PASS plrx: 32 passed; not applicable: frozen, levels

Its RTL check left the same 418 of 37,996 compare points to random
cycles, its mutants check caught 27 of 30 and 17 of 20 with the same six
survivors, its faults check caught all seven, and its twelve bench runs
took 67 s together. The project's checks on its export passed as on run
full12: lanes, clocks and capture at both corners, utilization 56.68% and
61.95%, the four-state check, and the scan shift of 11,700 flops in 8
chains.

The CI run (``bash .ci/run`` in a fresh clone of commit 591bc97, with an
empty HOME and the thread count lowered from 8 to 4 in the clone's copy of
``.ci/run`` to leave cores to the release run) passed its 8 steps in 23
minutes: the model's self-test, ``make mbist_unit`` (44 of 44), ``make
ahb_unit`` (114 of 114), the function checks of plrx, the flow through
placement, the equivalence check, the early run and the floorplan check.

The extra-rules DRC run drc_extra15 on the same layout was clean in 58
minutes (``runs/drc_extra.rst``, section 6).

5. Targets of Release 1.5
=========================

Every target is set beside release 1.4's figure in this table. Release
1.4's figures are those of run full10 on the ECO layout; release 1.5's
are those of run full12 and the project's checks on its export.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 12 12

   * - Figure
     - Release 1.4 (full10)
     - Release 1.5 (full12)
     - Target
     - Result
   * - W written after idle reads back
     - 70 of 256 tones wrong at once, 245 later
     - every word as written
     - every word
     - met
   * - Memory test start with blocks in flight
     - taken; blocks left wrong (238 and 231 of 239 bytes)
     - refused; retry taken and passed, blocks intact
     - no block changed
     - met
   * - Clean frame at AFE gain codes 0 to 7
     - not decoded at codes 6 and 7, W out of range from code 2
     - decoded at every code
     - every code
     - met
   * - hresetn at a launch edge (AHB unit bench)
     - 24 of 114 cases fail
     - 114 of 114 pass
     - no split
     - met
   * - Sweep one cycle longer
     - not detected (ratio 1.0000)
     - fails test=workload
     - detected
     - met
   * - Setup, func, slow
     - +0.448 ns
     - +0.405 ns
     - at least 0
     - met
   * - Hold, every mode, fast
     - +0.093 ns
     - +0.103 ns
     - at least 0
     - met
   * - clk_core insertion and skew, slow
     - 2.229 to 2.654 ns, 0.425 ns
     - 2.331 to 2.729 ns, 0.398 ns
     - 3.0 ns, 0.6 ns
     - met
   * - clk_core skew, fast
     - 0.200 ns
     - 0.207 ns
     - 0.6 ns
     - met
   * - afe_clk skew, slow and fast
     - 0.068 and 0.042 ns
     - 0.079 and 0.043 ns
     - 0.5 ns
     - met
   * - Test-mode arrival, hclk and afe_clk, slow
     - +0.148 and -0.181 ns
     - +0.178 and -0.120 ns
     - within 0.25 ns
     - met
   * - Capture setup, slow
     - +1.812 ns
     - +2.749 ns
     - at least 0
     - met
   * - Port skew
     - 0.218 ns
     - 0.181 ns
     - sign-off's bar
     - met
   * - Worst slew, slow
     - 0.877 ns
     - 0.748 ns
     - 1.0 ns
     - met
   * - Utilization, start and final
     - 56.65%, 61.85%
     - 56.68%, 61.95%
     - 56% plus or minus 1 at the start
     - met
   * - Cells after synthesis, placed
     - 70,118, 95,950
     - 70,193, 96,752
     - none
     - no target
   * - Power, workload, typ
     - 81.99 mW
     - 82.00 mW
     - none
     - no target
   * - Static IR drop
     - 0.033% and 0.038%
     - 0.037% worst
     - 3%
     - met
   * - Coverage, lines and branches
     - 99.42% and 98.28%
     - 99.47% and 98.39%
     - 90%
     - met
   * - Mutants, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 17 of 20
     - 85% and 70%
     - met
   * - Scan
     - 11,691 flops in 8 chains
     - 11,700 flops in 8 chains
     - every flop on a chain
     - met

6. Not Checked
==============

- The ports cannot show a sweep that starts late or pauses while no sweep
  is active: neither count changes, and the rate bound that the bus reads
  give is about 3% wide. ``FIGURE eq_tones_per_cycle`` is 1.0 by
  construction.
- At AFE gain code 7 the workload channels need a magnitude of W up to 79
  on 23 faded or band-edge tones (90 on 4 tones at code 6), above the
  Q6.14 range. The bench loads them at the limit in the inverse
  direction, and the blocks decode. A W loaded far from 2048/Y is not corrected within the two
  training symbols (interface, section 7).
- Only a refused memory test start is exercised; a start that waits for
  the datapath would pass the bench but is not built. A refused start's
  stored fields cannot be told from the reset value in the bench.
- The W-at-idle test covers phase 0 only.
- The AHB unit bench runs the fault's sequence at two edges, four clk_core
  phases and two reset lengths; it builds in the simulator only. Sign-off
  does not judge reset-domain crossings, so the hresetn mend rests on that
  bench and on reasoning. request_level has about one hclk cycle to
  resolve a metastable sample, and no MTBF was computed.
- The FFT and Viterbi unit benches leave the memory test inputs open, so
  they fail in the four-state simulator unless those inputs are tied to 0;
  the figures of the FFT unit document were taken with them tied.
  ``tb/unit/plrx_sample_fifo_tb.sv`` fails six reset restarts before and
  after the mends; it was not investigated.
- The twelve bench runs took 58, 66 and 67 s together in runs full11,
  full12 and release1.5 on a loaded machine and 38.8 s in a bench run
  alone, against the 40 s that ``design.json`` sets.
- A stage reruns when the content of one of its inputs changes, but not
  when the list of its inputs changes back.
