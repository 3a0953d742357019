..
   ============================================================================
   closure.rst
   Closure of the frozen design, runs full4 and release1
   ============================================================================

=================================
Closure of the Frozen Design
=================================

The RTL was frozen at commit c2cf551 with the outline of run full3. Four
findings of the bench notes were then answered by new tests, three of
which failed, and the design was fixed at each cause (specification,
section 12). The layout of the fixed design was built from a clean build
folder by ``make gds`` on the fixed outline and signed off by run full4
(``make signoff SIGNOFF_OUT=build/signoff/full4 SIGNOFF_ARGS=--record
THREADS=8``). Its figures are in ``runs/signoff.csv``.

1. Changes since run full3
==========================

The changes that reached the layout are listed in this table.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Commit
     - Change
   * - c8c1f5c
     - The floorplan takes the die and core of run full3 as fixed figures.
       On the netlist of run full3 its DEF is byte for byte the old one.
   * - 213eb35
     - The deinterleaver ends a frame when the blocks taken reach or pass
       frame_blocks (test=drift, phase 1).
   * - f7f0ef5
     - The AHB bridge completes a handshake that hresetn meets and answers
       only requests launched since hresetn (test=reset_ahb at clk_core
       30 MHz against hclk 64 MHz).
   * - e4e77af
     - The sample FIFO takes a word only after both sides have been out of
       reset for the eleven cycles of capture latency (test=reset_core,
       release in period 9).

Synthesis gave 68,250 cells against 68,323 in run full3, and the starting
utilization on the fixed core is 55.95% against 55.99%.

2. Result
=========

Run full4 ended in SIGNOFF PASS, and the project's own checks passed on its
export and extraction, in 74 minutes together. These are the last lines of
sign-off.

::

   PASS  mutants      2 of 2 items passed, 3743 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS plrx: 30 passed; not applicable: frozen, levels, faults, record

The project's own checks printed these lines.

::

   lanes: 0 failures at slow_1p08V_125C
   lanes: 0 failures at fast_1p32V_m40C
   clocks: 0 failures at slow_1p08V_125C
   clocks: 0 failures at fast_1p32V_m40C
   PASS utilization:start 55.95% against 56% +- 1
   utilization: final 60.62% of build/signoff/full4/layout/final.def (91691 cells 1458950 um2, macros 1207988 um2, core 4399430 um2)
   xcheck: PASS, no control output unknown in 200 core cycles after reset
   scan: PASS, 8 chains shifted 1496 bits each

The main figures of runs full3 and full4 are compared in this table.

.. list-table::
   :header-rows: 1

   * - Figure
     - full3
     - full4
   * - Setup slack (func, slow)
     - +0.665 ns
     - +0.657 ns
   * - Hold slack (worst, fast)
     - +0.061 ns
     - +0.055 ns
   * - clk_core insertion and skew (slow)
     - 2.218 to 2.701 ns, 0.483 ns
     - 2.284 to 2.756 ns, 0.472 ns
   * - AFE lanes against afe_clk (slow, fast)
     - -0.073 to -0.036 ns, -0.040 to -0.019 ns
     - +0.089 to +0.174 ns, +0.012 to +0.038 ns
   * - Worst slew
     - 0.829 ns
     - 0.823 ns
   * - IR drop VDD, VSS
     - 0.034%, 0.033%
     - 0.033%, 0.038%
   * - Power (workload, typ)
     - 79.9 mW
     - 79.0 mW
   * - Mutants, all and control
     - 26 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - Cells synthesized, placed
     - 68,323, 91,741
     - 68,250, 91,691
   * - Utilization, start and final
     - 55.99%, 60.66%
     - 55.95%, 60.62%

The lanes now arrive after their clock rather than before it. The afe_clk
tree of this layout reaches the capture flops about 0.12 ns earlier (1.275
against 1.393 ns, late, at slow, on afe_data[0] at the rising edge), while
the lanes' own delays stayed within 0.03 ns. Both layouts are inside the
0.5 ns budget, and the spread between lanes is 0.053 ns at slow and 0.017
ns at fast against 0.3 ns.

3. Worst Paths
==============

The five worst setup paths of each mode at slow_1p08V_125C are listed in
the first table, from sign-off's reports of run full4. Each row gives what
most of the path's delay is spent in.

.. list-table::
   :header-rows: 1
   :widths: 8 26 30 9 27

   * - Mode
     - Startpoint
     - Endpoint
     - Slack (ns)
     - Dominated by
   * - func
     - u_fft.fft_ram0.sram
     - u_fft.fft_ram0.b_read_data[0]
     - 0.657
     - Memory read: 6.94 ns from B_CLK to B_DOUT of the 8.333 ns period,
       straight into the flop beside the pins
   * - func
     - u_fft.fft_ram1.sram
     - u_fft.fft_ram1.b_read_data[11]
     - 0.679
     - Memory read (6.95 ns)
   * - func
     - u_fft.fft_ram1.sram
     - u_fft.fft_ram1.b_read_data[10]
     - 0.683
     - Memory read (6.94 ns)
   * - func
     - u_fft.fft_ram1.sram
     - u_fft.fft_ram1.a_read_data[2]
     - 0.683
     - Memory read (6.95 ns)
   * - func
     - u_fft.fft_ram1.sram
     - u_fft.fft_ram1.a_read_data[8]
     - 0.684
     - Memory read (6.94 ns)
   * - shift
     - afe_data[1]
     - u_afe_capture.fall_data[1]
     - 7.159
     - Port budget: 10 ns of the 40 ns scan_clk period outside the block
       at the falling edge, then the lane's matched delay of 1.41 ns
   * - shift
     - afe_frame
     - u_afe_capture.fall_frame
     - 7.172
     - Port budget and matched lane delay, as above
   * - shift
     - afe_data[2]
     - u_afe_capture.fall_data[2]
     - 7.203
     - Port budget and matched lane delay, as above
   * - shift
     - afe_data[0]
     - u_afe_capture.fall_data[0]
     - 7.215
     - Port budget and matched lane delay, as above
   * - shift
     - u_afe_capture.fall_data[2]
     - u_afe_capture.shift[40]
     - 16.615
     - Half period from the falling to the rising edge of scan_clk, with
       2.27 ns of cells

The five worst hold paths of each mode at fast_1p32V_m40C are listed in
the second table.

.. list-table::
   :header-rows: 1
   :widths: 8 26 30 9 27

   * - Mode
     - Startpoint
     - Endpoint
     - Slack (ns)
     - Dominated by
   * - func
     - u_viterbi.request_step[3]
     - u_rs_decoder.syndrome[84]
     - 0.055
     - Clock: the RS decoder's flops sit behind a clock gate and are
       clocked 0.17 ns after the Viterbi flop, against 0.14 ns of data path
   * - func
     - u_decimator.sample_data[20]
     - u_fft.fft_ram0.sram (A_DIN)
     - 0.057
     - Memory hold: the macro's input hold time against a clock 0.08 ns
       later than the launching flop's, with 0.48 ns of data path after
       hold repair
   * - func
     - u_viterbi.request_step[8]
     - u_rs_decoder.syndrome[87]
     - 0.083
     - Clock, as the first row
   * - func
     - u_decimator.sample_data[21]
     - u_fft.fft_ram0.sram (A_DIN)
     - 0.084
     - Memory hold, as the second row
   * - func
     - u_viterbi.metric[41]
     - u_demapper.stage[4][0]
     - 0.084
     - Clock: 0.17 ns between the two branches against 0.15 ns of data path
   * - shift
     - u_viterbi.request_step[3]
     - u_rs_decoder.syndrome[84]
     - 0.055
     - Clock, as in func (the same tree behind the scan clock multiplexer)
   * - shift
     - scan_in[6]
     - u_viterbi.metric[16]
     - 0.063
     - Port: the input is timed from a reference clock pin 0.13 ns earlier
       than the capturing flop's, against 0.15 ns of data path
   * - shift
     - u_viterbi.request_step[8]
     - u_rs_decoder.syndrome[87]
     - 0.083
     - Clock, as in func
   * - shift
     - u_viterbi.metric[41]
     - u_demapper.stage[4][0]
     - 0.084
     - Clock, as in func
   * - shift
     - u_deinterleaver.rs_read_data[0]
     - u_rs_decoder.buffer[17]
     - 0.085
     - Clock, between the deinterleaver's branch and the gated RS branch

The recovery checks of the synchronized core reset, a buffered net to every
clk_core flop, have 1.99 ns of setup slack, so they bind nothing.

4. Setup Margin at a Higher Clock
=================================

Every one of the worst func paths is a read of an FFT memory into the flop
beside its pins, with no logic between. The macro's clock-to-output of
6.94 ns at the slow corner takes 83% of the period, so neither placement
nor logic optimization can gain much there. The next step would be useful
skew: the memories' clock pins arrive about 0.3 ns later than the flops
that capture their data (2.633 against 2.358 ns on fft_ram0), and a tap
taken earlier on the trunk for the ten memory clocks would give that time
back to the read path, at the cost of hold margin on their inputs (0.057 ns
at fast). Beyond that, the read would have to take
two cycles, with a multicycle path proved by the memory schedules, which
the specification's access schedules do not allow at 120 MHz without a
redesign of the FFT and equalizer slots. Sign-off's report lists only
memory reads among the five worst clk_core paths, so the margin of the
logic paths behind them was not measured here (synthesis estimated 1.18 ns
for the whole clock). The AFE and AHB inputs have 1.85 ns or more.

5. What Was Not Run
===================

The kit's extra DRC rules were not part of the run (``[decks]
extra_rules = false``); separate runs are in ``runs/drc_extra.rst``.
Density was not checked, since no fill is drawn. The RTL check rested 517
of its 37,153 compare points on 20,000 random cycles. The bench runs took
72 s against the 40 s that design.json states.
