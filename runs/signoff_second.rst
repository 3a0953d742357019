..
   ============================================================================
   signoff_second.rst
   Second whole sign-off run, on a rebuilt layout
   ============================================================================

The layout was rebuilt from a clean build folder with ``make gds`` at commit
977c5bf, which added two flow changes to the layout of run close1, and the
whole sign-off ran with
``make signoff SIGNOFF_OUT=build/signoff/full2 THREADS=8`` in 63 minutes.
The RTL and bench were those of run close1.

1. Flow changes
===============

In shift mode scan_clk drives all three trees. It enters on the east edge
beside clk_core, while the AFE multiplexer stands 2.9 mm away at the west
end of band B1. Repair had left that feed as a chain of small buffers with
0.2 ns edges, so the lane capture flops were clocked about 0.5 ns after the
other registers in shift mode, and hold repair then turned each lane's
port buffer into a delay cell. The clock stage now builds a repeated feed
of sg13g2_buf_16 cells to the AFE and bus multiplexers, as it does for the
trunk. Shift-mode hold on a lane at the fast corner rose from 0.004 ns
before that extra cell to 0.411 ns, and no repair touches the lanes.

The ECO stage used to read sign-off's parasitics of an earlier run, so a
plain rebuild did not repeat it. A new stage extracts the finished layout,
and the ECO repairs slew to a 25% margin and hold to 0.03 ns on that
extraction in both modes. On this layout it resized 15 cells and added 90
buffers.

2. Results
==========

.. code-block:: text

   PASS  slack        42 of 42 items passed, 720 s
   PASS  clocks       16 of 16 items passed, 1186 s
   PASS  lvs          13 of 13 items passed, 2263 s
   PASS  ir           2 of 2 items passed, 2927 s
   FAIL  drc          3 of 4 items passed, 2521 s
           fail pending/*: nothing fails under the pending row plrx:drc:*: remove the row
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   FAIL  crossings    8 of 9 items passed, 534 s
           fail unlisted/func: 3 crossings with no [[crossing]] entry: u_core_reset_sync.stage2 (clk_core) to u_sample_fifo2.u_read_reset_sync.stage1 (afe_clk)
   OPEN  mutants      1 of 2 items passed, 3663 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   FAIL  record       4 of 5 items passed, 0 s
   SIGNOFF FAIL plrx (not signed off): 23 passed; failed: gatesim, equiv, rtl, crossings, drc, record; open: mutants

Equiv, rtl, gatesim and drc failed only because their pending rows no
longer matched a failure: each of their items passed, so the rows were
removed. The DRC ran the kit's main deck (front end, back end and wells)
without the extra rules, and found no marker. With rows C1 and C2 20 um
apart, the NW.b1 markers of the first run are gone. The rtl check notes that
517 of 37,123 compare points rest on 20,000 random cycles rather than a
proof.

The synchronised core reset reaches each sample FIFO's write side as data
through a two-stage synchroniser, since the reset changes after the first
run. It is now listed as a synchroniser crossing, and the crossings check
then passed 10 of 10 (run x2). The record check fails until a run with
``--record`` writes the figures to ``runs/signoff.csv``.

The project's own checks, run by the same command, passed: lane report at
both corners (offsets -0.073 to +0.053 ns), clock report, utilization
(start 55.96%, final 60.69%), the four-state check and the scan shift
simulation of all eight chains.

.. list-table::
   :header-rows: 1

   * - Figure
     - close1
     - full2
   * - Setup slack, func, slow (ns)
     - 0.600
     - 0.653
   * - Hold slack, worst mode and corner (ns)
     - 0.003
     - 0.080
   * - AFE lane offset at slow (ns, at most 0.5)
     - +0.66 to +0.70
     - -0.073 to +0.053
   * - Static IR drop, VDD and VSS
     - not run
     - 0.052% and 0.031%
   * - Power, workload (mW)
     - not run
     - 79.9
   * - DRC markers (main deck)
     - not run
     - 0
