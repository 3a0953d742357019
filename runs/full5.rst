..
   ============================================================================
   full5.rst
   Release 1.1 layout and its recording run full5
   ============================================================================

======================================
Release 1.1 Layout and Run full5
======================================

Release 1.1 adds the memory test of the specification, section 10.2, and
the spare cells of section 10.3 to the frozen design of release 1.0, on the
same outline, pins, floorplan and clock trunk. The layout was built from a
clean build folder by ``make gds`` at commit 97d29dc and signed off by run
full5::

   make signoff SIGNOFF_OUT=build/signoff/full5 SIGNOFF_ARGS=--record THREADS=14

which wrote ``runs/signoff.csv`` (commit 40bfc8e). The hand-off views were
built from the same layout before the run and committed at ff0177a, so the
rebuilt check held them.

1. Changes since release 1.0
============================

The changes that reached the layout are listed in this table.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Commit
     - Change
   * - b12fb8f
     - The memory test sequencer u_mbist, a collar with an input
       multiplexer in each of the ten wrappers, four registers and the
       refusals of requests that can meet a test
   * - ce0fa90
     - The collar drives the complement on DIN during a read, and the idle
       port of a two-port memory writes (unit bench, WEN and MEN stuck at 1)
   * - b8f546e
     - Synthesis keeps the sequencer's border, so that the floorplan places
       it in band B1 by name
   * - fc831c4
     - 48 clusters of spare cells after scan stitching, and the spare flops
       counted apart by the scan checks

Synthesis gave 70,081 cells against 68,250, and 30,741 um2 more of
standard cells. The starting utilization on the fixed core is 56.65%
against 55.95%, inside the project's check of 56% plus or minus 1 and
below the plan's 56.9%, so nothing needed to grow.

2. Result
=========

Run full5 ended in SIGNOFF PASS with 31 checks passed, in 80 minutes. The
faults check, which had nothing to judge in release 1.0, applied: test=mbist
failed on each of the five planted memory faults. These are its last lines.

::

   PASS  rtl          7 of 7 items passed, 3501 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       5 of 5 items passed, 391 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS plrx: 31 passed; not applicable: frozen, levels, record

The project's own checks then ran on the run's export and extraction and
printed these lines.

::

   lanes: 0 failures at slow_1p08V_125C
   lanes: 0 failures at fast_1p32V_m40C
   clocks: 0 failures at slow_1p08V_125C
   clocks: 0 failures at fast_1p32V_m40C
   PASS utilization:start 56.65% against 56% +- 1
   utilization: final 61.73% of build/signoff/full5/layout/final.def (95507 cells 1507567 um2, macros 1207988 um2, core 4399430 um2)
   xcheck: PASS, no control output unknown in 200 core cycles after reset
   scan: 48 spare flops off the chains (spare_*): spare flop, kept off the chains for a later metal-only change
   scan: PASS, 8 chains shifted 1526 bits each

The figures of releases 1.0 (run full4) and 1.1 (run full5) are compared in
this table.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0, full4
     - 1.1, full5
   * - Cells synthesized, placed
     - 68,250, 91,691
     - 70,081, 95,507
   * - Cell area placed
     - 1,458,950 um2
     - 1,507,567 um2
   * - Utilization, start and final
     - 55.95%, 60.62%
     - 56.65%, 61.73%
   * - Setup slack (func, slow)
     - +0.657 ns
     - +0.462 ns
   * - Hold slack (worst, fast)
     - +0.055 ns
     - +0.038 ns
   * - clk_core insertion and skew (slow)
     - 2.284 to 2.756 ns, 0.472 ns
     - 2.230 to 2.796 ns, 0.566 ns
   * - clk_core insertion and skew (fast)
     - 0.991 to 1.210 ns, 0.219 ns
     - 0.979 to 1.205 ns, 0.226 ns
   * - afe_clk skew (slow, fast)
     - 0.084 ns, 0.055 ns
     - 0.051 ns, 0.048 ns
   * - AFE lanes against afe_clk (slow, fast)
     - +0.089 to +0.174 ns, +0.012 to +0.038 ns
     - +0.067 to +0.116 ns, -0.031 to -0.005 ns
   * - Lane spread (slow)
     - 0.053 ns
     - 0.024 ns
   * - IR drop VDD, VSS
     - 0.033%, 0.038%
     - 0.033%, 0.038%
   * - Power (workload, typ)
     - 79.0 mW
     - 81.8 mW
   * - Mutants, all and control
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - Coverage, lines and branches
     - 99.36%, 98.06%
     - 99.42%, 98.27%
   * - Bench run time
     - 72 s
     - 103 s

3. What Moved
=============

Setup slack fell by 0.195 ns, and the worst path is no longer a memory
read. It is the equalizer ring's rotate stage, from
``u_equalizer.u_ring.rotated_real[14]`` to ``slice_step[14]``, whose logic
takes 7.11 ns as before, but whose launch flop is clocked 2.644 ns and its
capture flop 2.333 ns after the clock pin. The 0.31 ns between them, less
0.145 ns of common path, costs the path what the layout of release 1.0 did
not. The memory reads follow at +0.500 ns. The ring's cells share band B1
with the spare clusters, which stand on a fixed grid, and the clock tree
builder grouped the ring's flops differently. No useful-skew repair was
tried, because the path meets its limit.

The clk_core skew at slow rose from 0.472 to 0.566 ns, 34 ps inside its
limit of 0.6 ns. The earliest sink is the clock pin of deinterleave_ram2
(2.230 ns) and the latest the flop ``u_sample_fifo1.read_ack`` (2.796 ns).
The tree now also reaches 285 more flops: the memory test's 237 and the
48 spare flops.

The worst hold slack is the removal check of rst_core_n at the core reset
synchronizer in shift mode, +0.038 ns at fast, against the same kind of
path in release 1.0. The worst hold path in func is a write-back of the
equalizer into channel_ram0 at +0.046 ns.

Power rose by 2.8 mW. The workload runs no memory test, so the increase
comes from the 285 flops that the tree now also drives and from the longer
wiring (6.87 against 6.40 m). It was not broken down further.

The collars' compare flops are not beside their memories: the placement
puts them among the datapath readers of the read registers, a median of 80
to 953 um from the memory (``reports/3_place_collars.txt`` of the placement
stage). Their paths have over 2 ns of slack, so this costs nothing.

4. Worst Paths
==============

The five worst setup paths of func at slow_1p08V_125C (clk_core, the only
group below 1.9 ns) are listed in this table, from an OpenROAD session on
run full5's export and extraction under the func constraints.

.. list-table::
   :header-rows: 1
   :widths: 30 34 10 26

   * - Startpoint
     - Endpoint
     - Slack (ns)
     - Dominated by
   * - u_equalizer.u_ring.rotated_real[14]
     - u_equalizer.u_ring.slice_step[14]
     - 0.462
     - 7.11 ns of the rotate multiply and 0.31 ns of clock skew
   * - u_fft.fft_ram1.sram
     - u_fft.fft_ram1.a_read_data[13]
     - 0.500
     - Memory read, straight into the flop beside the pins
   * - u_fft.fft_ram1.sram
     - u_fft.fft_ram1.b_read_data[15]
     - 0.501
     - Memory read
   * - u_fft.fft_ram1.sram
     - u_fft.fft_ram1.a_read_data[14]
     - 0.504
     - Memory read
   * - u_fft.fft_ram1.sram
     - u_fft.fft_ram1.a_read_data[15]
     - 0.505
     - Memory read

The five worst hold paths of func at fast_1p32V_m40C are listed in this
table.

.. list-table::
   :header-rows: 1
   :widths: 30 34 10 26

   * - Startpoint
     - Endpoint
     - Slack (ns)
     - Dominated by
   * - u_equalizer.writeback_imag[13]
     - u_equalizer.channel_ram0.sram
     - 0.046
     - The macro's input hold time, met by the hold buffers
   * - u_equalizer.writeback_imag[7]
     - u_equalizer.channel_ram0.sram
     - 0.066
     - As above
   * - u_equalizer.product_ii[13]
     - u_fft.partial_sin_low[7]
     - 0.070
     - A short path between flops on different clock branches
   * - u_fft.hold_b[20]
     - u_fft.multiplicand_cos[10]
     - 0.071
     - As above
   * - u_equalizer.writeback_imag[15]
     - u_equalizer.channel_ram2.sram
     - 0.079
     - The macro's input hold time

The memory test's worst paths are given in this table. The broadcast from
the sequencer reaches the farthest macro pins with 2.1 ns to spare.

.. list-table::
   :header-rows: 1
   :widths: 30 34 10 26

   * - Startpoint
     - Endpoint
     - Slack (ns)
     - Check
   * - u_mbist.bist_op[5]
     - u_equalizer.channel_ram0.sram
     - 2.114
     - Setup, func, slow
   * - u_deinterleaver.deinterleave_ram1.read_data[42]
     - u_deinterleaver.deinterleave_ram1.collar.mismatch_a
     - 2.181
     - Setup, func, slow
   * - u_mbist.first_port[1]
     - u_mbist.first_port[3]
     - 0.152
     - Hold, func and shift, fast

5. Not Checked
==============

The kit's extra DRC rules are left out of the run, as in release 1.0. The
memory test's own fault coverage rests on the bench, the unit bench and
the five planted faults, and no fault simulation of the test logic was
run. The collars' placement report is a figure, not a check.
