..
   ============================================================================
   clock_measure12.rst
   Measurement of the release 1.2 clock tree and hold, before release 1.3
   ============================================================================

=============================================
Release 1.2 Layout: Clock Spread and Hold
=============================================

This record measures the release 1.2 layout (commit f0a385a, run
release1.2) before any change of release 1.3: where the clk_core skew of
0.575 ns at the slow corner comes from, how far the flow's hold reading lay
from sign-off's, the read and input slack of every memory, and power by
group. Its figures come from these runs, all on that layout.

.. list-table::
   :header-rows: 1

   * - Model
     - Layout and parasitics
   * - r12_ext_slow, r12_ext_fast
     - sign-off's export of run release1.2 (``layout/final.def``) and its
       extracted parasitics (maximum RC at slow, minimum RC at fast)
   * - r12_plc_slow
     - the same layout, wires estimated from placement with the standard
       layer values
   * - r12_grt_slow
     - the same layout, its wires removed and routed again globally with the
       route stage's layers and adjustments (``estimate_parasitics
       -global_routing``)
   * - r12_cts_slow, r12_cts_fast
     - the clock stage's database (``4_cts.def``) of the same build,
       estimated from placement: the tree as built, before routing and
       repair
   * - r12_flow_fast
     - the final layout extracted by the layout tool at nominal, as the
       release 1.2 ECO stage read it, timed at the fast corner

Each model is one session of ``scripts/clock_measure.tcl`` at one corner
(``REPORT_CORNER``, ``REPORT_LAYOUT``, ``REPORT_SPEF_DIR``), which lists
every clk_core register and memory clock pin (10,954 sinks, 13 of them
memory pins) with its tap, levels, balance buffers, clock gate, leaf
driver and late arrival. The tables below were written by
``scripts/clock_measure.py``, ``scripts/hold_compare.py`` and
``scripts/power_groups.py`` from those files. Arrivals are the late rising
edge from the clk_core pin, with the 5% derate, in ns.

1. Findings
===========

The clock report's 0.575 ns at the slow corner (run release1.2) splits as
follows.

- Memory clock pins, 0.19 ns. The earliest sinks are memory clock pins:
  deinterleave_ram2 and deinterleave_ram0 at 2.252 ns, the survivor memory
  at 2.290 ns, three more below 2.38 ns. Each hangs on one leaf buffer
  under its tap's balance buffers, a level or two above the registers. The
  earliest register is at 2.442 ns.
- Late taps, about 0.2 ns. The latest sinks are registers of three band B1
  taps (ctrunk_b1_ewe_1, _eww_1 and _wee_1, up to 2.827 ns), each behind
  two or three balance buffers of about 0.10 to 0.12 ns each at this
  corner. The tap balance added those by the taps' mean arrivals on
  placement estimates; routed, the same taps came 0.1 ns later than the
  rest of the band in the mean.
- Depth inside a tap, up to 0.2 ns. Below the balance buffers the latest
  branches pass small tree buffers that drive long wires: on the path to
  the latest register ``u_sample_fifo1.read_ack``, an sg13g2_buf_2 drives
  270 um (0.27 ns), then two sg13g2_buf_4 stages take 0.34 and 0.25 ns.
  Inside ctrunk_b1_ewe_1 the leaf buffers' outputs spread from 2.625 to
  2.825 ns at the same depth.
- Tap imbalance at the trunk, 0.071 ns: the 16 tap outputs lie between
  1.632 and 1.704 ns extracted.
- Clock-gate branches: the latest gated register (2.785 ns) is 42 ps
  before the latest free one, so the gated branches do not set the skew.
- Estimated against routed wire. On placement estimates the tap outputs
  lie 0.03 to 0.05 ns (band B1) and 0.08 to 0.09 ns (band B2) later than
  extracted: the standard clock wire model (2.486 ohm and 0.1448 fF per um)
  overstates the trunk, which is routed under its rule of double width
  and spacing at 1.263 ohm and 0.1185 fF per um (typical extraction over
  13,119 um of the routed trunk). Below the taps the estimate is 0.05 to
  0.18 ns late for most taps, but 0.03 to 0.04 ns early for the late band
  B1 taps. The placement estimate thus read a skew of 0.481 ns and the
  extracted layout 0.575 ns, with the same latest sink: the difference
  lies in the early memory pins, which routing made 0.09 ns earlier.

Hold. Sign-off's worst hold at the fast corner, +0.024 ns at
``u_equalizer.channel_ram0.sram/A_DIN[27]``, read +0.042 ns in the flow's
own extraction, 17 ps apart; over sign-off's 20 worst endpoints the flow
read 5 to 29 ps more. Two causes add: sign-off scales the extracted
capacitance by 0.88 at the fast corner (and 1.12 at the slow one), and the
layout tool's extraction read 4% more capacitance than sign-off's at
nominal (median over 57,282 nets, 11 to 15% more on the trunk). The ECO
stage repaired hold to 0.03 ns on that reading, and memory inputs there
had no more margin than other endpoints.

Memories. The fft_ram1 read (+0.515 ns) and fft_ram0 read (+0.568 ns) are
the block's worst setup paths; the other memories' reads have 0.7 to
2.3 ns. Their clock pins may therefore be made later only by 0.11 to
0.17 ns (fft) and by up to 0.6 ns or more (the others) under the 0.40 ns
setup aim.

2. Fixes this points to
=======================

In the plan's order:

1. Routed wire: the trunk and tap nets get a wire model of their own,
   from the extracted figures above, and the router takes them first.
2. Balance by the late side: tap balance buffers only where a tap's
   latest sink stays before the clock's latest; small buffers above late
   sinks grow.
3. Trims on the extracted tree before hold repair.
4. Hold timed on each corner's parasitics as sign-off extracts them, with
   a margin of 0.040 ns and 0.1 ns at memory inputs.

3. Tables
=========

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
   * - r12_ext_slow
     - 10954
     - 2.252
     - 2.827
     - 0.575
     - 2.630
     - 0.071 (1.632 to 1.704)
     - 0.568 to 1.189
   * - r12_plc_slow
     - 10954
     - 2.344
     - 2.825
     - 0.481
     - 2.693
     - 0.116 (1.674 to 1.790)
     - 0.569 to 1.146
   * - r12_grt_slow
     - 10954
     - 2.223
     - 2.722
     - 0.499
     - 2.548
     - 0.124 (1.555 to 1.679)
     - 0.567 to 1.142
   * - r12_cts_slow
     - 10954
     - 2.498
     - 2.996
     - 0.498
     - 2.874
     - 0.108 (1.832 to 1.940)
     - 0.573 to 1.154

* r12_ext_slow: earliest ``u_deinterleaver.deinterleave_ram2.sram/A_CLK``, latest ``u_sample_fifo1.read_ack$_DFF_PN0_/CLK``
* r12_plc_slow: earliest ``u_deinterleaver.deinterleave_ram2.sram/A_CLK``, latest ``u_sample_fifo1.read_ack$_DFF_PN0_/CLK``
* r12_grt_slow: earliest ``u_deinterleaver.deinterleave_ram2.sram/A_CLK``, latest ``u_registers.reg_read_data[3]$_DFFE_PN0P_/CLK``
* r12_cts_slow: earliest ``u_deinterleaver.deinterleave_ram2.sram/A_CLK``, latest ``u_sample_fifo1.read_ack$_DFF_PN0_/CLK``

By kind at the slow corner
--------------------------

.. list-table::
   :header-rows: 1

   * - Model
     - free (count, earliest to latest)
     - gated (count, earliest to latest)
     - memory (count, earliest to latest)
   * - r12_ext_slow
     - 5673, 2.442 to 2.827
     - 5268, 2.542 to 2.785
     - 13, 2.252 to 2.764
   * - r12_plc_slow
     - 5673, 2.535 to 2.825
     - 5268, 2.575 to 2.816
     - 13, 2.344 to 2.789
   * - r12_grt_slow
     - 5673, 2.363 to 2.722
     - 5268, 2.440 to 2.692
     - 13, 2.223 to 2.636
   * - r12_cts_slow
     - 5673, 2.695 to 2.996
     - 5268, 2.761 to 2.986
     - 13, 2.498 to 2.961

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
   * - r12_ext_fast
     - 10954
     - 0.986
     - 1.222
     - 0.236
     - 1.146
     - 0.022 (0.725 to 0.748)
     - 0.250 to 0.485
   * - r12_cts_fast
     - 10954
     - 1.248
     - 1.536
     - 0.287
     - 1.437
     - 0.041 (0.959 to 1.000)
     - 0.256 to 0.563

* r12_ext_fast: earliest ``u_deinterleaver.deinterleave_ram2.sram/A_CLK``, latest ``u_fft.partial_sin_high[11]$_DFF_P_/CLK``
* r12_cts_fast: earliest ``u_deinterleaver.deinterleave_ram2.sram/A_CLK``, latest ``u_decimator.g_history[0].back[423]$_DFF_P_/CLK``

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
   * - ctrunk_b1_ewe_1
     - 438
     - 1.637
     - 2.626
     - 2.730
     - 2.827
     - 2.827
     - -
     - 2.626 2.628 2.762 2.764
     - 3/3
     - ``u_sample_fifo1.read_ack$_DFF_PN0_/CLK`` (1766, 1011)
   * - ctrunk_b1_eww_1
     - 645
     - 1.637
     - 2.661
     - 2.722
     - 2.791
     - 2.791
     - -
     - -
     - 3/3
     - ``u_registers.cfg_start_offset[25]$_DFFE_PN0P_/CLK`` (1313, 1144)
   * - ctrunk_b1_wee_1
     - 1140
     - 1.649
     - 2.573
     - 2.728
     - 2.785
     - 2.782
     - 2.785
     - 2.762 2.762
     - 4/2
     - ``u_fft.operand_a[17]$_DFF_P_/CLK`` (1052, 1396)
   * - ctrunk_b1_www_1
     - 672
     - 1.643
     - 2.376
     - 2.670
     - 2.725
     - 2.725
     - -
     - 2.376 2.635
     - 4/2
     - ``u_demapper.scaled[2][21]$_DFF_P_/CLK`` (245, 898)
   * - ctrunk_b1_wwe_1
     - 763
     - 1.644
     - 2.501
     - 2.612
     - 2.705
     - 2.705
     - -
     - -
     - 3/2
     - ``u_equalizer.eq_map[1]$_DFF_PN0_/CLK`` (589, 872)
   * - ctrunk_b1_wew_1
     - 586
     - 1.649
     - 2.351
     - 2.641
     - 2.681
     - 2.681
     - -
     - 2.351
     - 3/2
     - ``u_demapper.stage[3][7]$_DFF_PN0_/CLK`` (869, 940)
   * - ctrunk_b1_eew_1
     - 3688
     - 1.661
     - 2.542
     - 2.608
     - 2.678
     - 2.678
     - 2.643
     - -
     - 6/0
     - ``u_decimator.sum_real[3]$_DFFE_PP_/CLK`` (1960, 1434)
   * - ctrunk_b2_wew_1
     - 229
     - 1.696
     - 2.554
     - 2.587
     - 2.652
     - 2.652
     - -
     - -
     - 2/4
     - ``u_deinterleaver.deinterleave_ram2.read_data[58]$_DFF_P_/CLK`` (737, 247)
   * - ctrunk_b2_ewe_1
     - 1268
     - 1.697
     - 2.533
     - 2.598
     - 2.628
     - 2.616
     - 2.628
     - -
     - 6/0
     - ``u_viterbi.metric[489]$_DFFE_PP_/CLK`` (1796, 463)
   * - ctrunk_b2_eww_1
     - 287
     - 1.683
     - 2.559
     - 2.575
     - 2.627
     - 2.627
     - -
     - -
     - 2/4
     - ``u_deinterleaver.deinterleave_ram1.read_data[42]$_DFF_P_/CLK`` (1367, 441)
   * - ctrunk_b2_wee_1
     - 582
     - 1.704
     - 2.357
     - 2.570
     - 2.625
     - 2.587
     - 2.625
     - 2.357
     - 6/0
     - ``u_rs_decoder.buffer[14]$_DFFE_PP_/CLK`` (52, 350)
   * - ctrunk_b2_wwe_1
     - 195
     - 1.684
     - 2.252
     - 2.561
     - 2.609
     - 2.609
     - -
     - 2.252 2.252
     - 2/4
     - ``u_deinterleaver.pack_data[29]$_DFFE_PP_/CLK`` (461, 346)
   * - ctrunk_b2_eew_1
     - 83
     - 1.687
     - 2.289
     - 2.547
     - 2.607
     - 2.607
     - -
     - 2.289
     - 2/4
     - ``u_viterbi.result_left[0]$_DFFE_PN0P_/CLK`` (1972, 297)
   * - ctrunk_b2_eee_1
     - 246
     - 1.684
     - 2.507
     - 2.558
     - 2.607
     - 2.607
     - -
     - -
     - 2/4
     - ``u_stream_out.dec_data[3]$_DFFE_PN0P_/CLK`` (2486, 236)
   * - ctrunk_b1_eee_1
     - 23
     - 1.632
     - 2.593
     - 2.598
     - 2.606
     - 2.606
     - -
     - -
     - 2/6
     - ``u_demapper.stage[4][6]$_DFF_PN0_/CLK`` (2218, 947)
   * - ctrunk_b2_www_1
     - 109
     - 1.684
     - 2.483
     - 2.529
     - 2.566
     - 2.566
     - -
     - -
     - 2/4
     - ``u_deinterleaver.rs_read_data[47]$_DFFE_PP_/CLK`` (261, 335)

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
     - +0.047
     - +0.115
     - +0.123
     - +0.129
   * - ctrunk_b1_eew_1
     - +0.052
     - +0.008
     - +0.063
     - +0.118
   * - ctrunk_b1_ewe_1
     - +0.042
     - -0.007
     - +0.016
     - +0.036
   * - ctrunk_b1_eww_1
     - +0.042
     - +0.002
     - +0.017
     - +0.034
   * - ctrunk_b1_wee_1
     - +0.027
     - -0.011
     - +0.015
     - +0.035
   * - ctrunk_b1_wew_1
     - +0.027
     - +0.020
     - +0.033
     - +0.052
   * - ctrunk_b1_wwe_1
     - +0.031
     - -0.020
     - +0.032
     - +0.071
   * - ctrunk_b1_www_1
     - +0.031
     - +0.040
     - +0.060
     - +0.103
   * - ctrunk_b2_eee_1
     - +0.094
     - +0.101
     - +0.115
     - +0.143
   * - ctrunk_b2_eew_1
     - +0.091
     - +0.083
     - +0.093
     - +0.103
   * - ctrunk_b2_ewe_1
     - +0.093
     - +0.077
     - +0.116
     - +0.160
   * - ctrunk_b2_eww_1
     - +0.094
     - +0.079
     - +0.095
     - +0.115
   * - ctrunk_b2_wee_1
     - +0.081
     - +0.078
     - +0.122
     - +0.181
   * - ctrunk_b2_wew_1
     - +0.077
     - +0.056
     - +0.080
     - +0.102
   * - ctrunk_b2_wwe_1
     - +0.091
     - +0.078
     - +0.089
     - +0.105
   * - ctrunk_b2_www_1
     - +0.091
     - +0.082
     - +0.105
     - +0.121

Global-route estimate against the extracted layout, tap by tap
--------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Tap
     - Tap out
     - Sinks, least
     - Sinks, mean
     - Sinks, most
   * - ctrunk_b1_eee_1
     - -0.078
     - -0.074
     - -0.070
     - -0.063
   * - ctrunk_b1_eew_1
     - -0.056
     - -0.117
     - -0.090
     - -0.043
   * - ctrunk_b1_ewe_1
     - -0.057
     - -0.140
     - -0.101
     - -0.073
   * - ctrunk_b1_eww_1
     - -0.057
     - -0.099
     - -0.077
     - -0.061
   * - ctrunk_b1_wee_1
     - -0.068
     - -0.167
     - -0.097
     - -0.059
   * - ctrunk_b1_wew_1
     - -0.070
     - -0.136
     - -0.101
     - -0.072
   * - ctrunk_b1_wwe_1
     - -0.086
     - -0.172
     - -0.116
     - -0.080
   * - ctrunk_b1_www_1
     - -0.085
     - -0.120
     - -0.079
     - -0.031
   * - ctrunk_b2_eee_1
     - -0.051
     - -0.071
     - -0.058
     - -0.048
   * - ctrunk_b2_eew_1
     - -0.054
     - -0.079
     - -0.074
     - -0.056
   * - ctrunk_b2_ewe_1
     - -0.035
     - -0.077
     - -0.064
     - -0.032
   * - ctrunk_b2_eww_1
     - -0.036
     - -0.068
     - -0.049
     - -0.035
   * - ctrunk_b2_wee_1
     - -0.025
     - -0.068
     - -0.046
     - -0.021
   * - ctrunk_b2_wew_1
     - -0.027
     - -0.040
     - -0.024
     - -0.011
   * - ctrunk_b2_wwe_1
     - -0.028
     - -0.078
     - -0.058
     - -0.028
   * - ctrunk_b2_www_1
     - -0.028
     - -0.076
     - -0.054
     - -0.034

Hold at the fast corner, the flow's reading against sign-off's
--------------------------------------------------------------

Sign-off's 20 worst hold endpoints (run release1.2, functional constraints,
model r12_ext_fast) against the same endpoints in model r12_flow_fast.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Sign-off (ns)
     - Flow (ns)
     - Flow less sign-off (ps)
   * - ``u_equalizer.channel_ram0.sram/A_DIN[27]``
     - +0.0244
     - +0.0418
     - +17.4
   * - ``u_equalizer.channel_ram0.sram/A_DIN[33]``
     - +0.0454
     - +0.0595
     - +14.1
   * - ``u_fft.multiplicand_cos[10]$_DFF_P_/SCD``
     - +0.0680
     - +0.0730
     - +5.0
   * - ``u_fft.partial_sin_low[7]$_DFF_P_/SCD``
     - +0.0717
     - +0.0900
     - +18.3
   * - ``u_fft.result_x[31]$_DFF_P_/SCD``
     - +0.0726
     - +0.1012
     - +28.6
   * - ``u_deinterleaver.deinterleave_ram0.sram/A_DIN[20]``
     - +0.0768
     - +0.0955
     - +18.7
   * - ``u_fft.partial_cos_low[9]$_DFF_P_/SCD``
     - +0.0791
     - +0.1003
     - +21.2
   * - ``u_equalizer.stage[6][8]$_DFF_PN0_/SCD``
     - +0.0796
     - +0.0849
     - +5.3
   * - ``u_equalizer.channel_ram2.sram/A_DIN[36]``
     - +0.0805
     - +0.0942
     - +13.7
   * - ``u_equalizer.stage[6][8]$_DFF_PN0_/D``
     - +0.0820
     - +0.0873
     - +5.3
   * - ``u_equalizer.stage[11][12]$_DFF_PN0_/SCD``
     - +0.0851
     - +0.0909
     - +5.8
   * - ``u_equalizer.stage[11][12]$_DFF_PN0_/D``
     - +0.0853
     - +0.0916
     - +6.3
   * - ``u_fft.multiplicand_sin[14]$_DFF_P_/SCD``
     - +0.0858
     - +0.0910
     - +5.2
   * - ``u_rs_decoder.buffer[48]$_DFFE_PP_/SCD``
     - +0.0864
     - +0.1053
     - +18.9
   * - ``u_demapper.stage[4][6]$_DFF_PN0_/SCD``
     - +0.0866
     - +0.1027
     - +16.1
   * - ``u_fft.result_x[27]$_DFF_P_/SCD``
     - +0.0876
     - not among the flow's worst
     - -
   * - ``u_demapper.stage[5][6]$_DFF_PN0_/SCD``
     - +0.0879
     - +0.1033
     - +15.4
   * - ``u_rs_decoder.syndrome[115]$_SDFFE_PP0P_/SCD``
     - +0.0883
     - not among the flow's worst
     - -
   * - ``u_fft.multiplicand_sin[10]$_DFF_P_/SCD``
     - +0.0889
     - +0.0957
     - +6.8
   * - ``u_rs_decoder.buffer[22]$_DFFE_PP_/SCD``
     - +0.0890
     - +0.1116
     - +22.6

Largest difference 28.6 ps over 18 endpoints; 2 of sign-off's 20 worst not in the flow's table. Worst: sign-off +0.0244 ns, flow +0.0418 ns.

Memory read and input paths
---------------------------

Worst setup slack of each memory's read path (from its clock pin) and of
its inputs at the slow corner, and worst hold of its inputs at the fast
corner, in ns (models r12_ext_slow and r12_ext_fast).

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Read setup
     - Input setup
     - Input hold
     - Worst hold pin
   * - ``u_deinterleaver.deinterleave_ram0.sram/A_CLK``
     - +1.120
     - +2.857
     - +0.077
     - ``u_deinterleaver.deinterleave_ram0.sram/A_DIN[20]``
   * - ``u_deinterleaver.deinterleave_ram1.sram/A_CLK``
     - +1.028
     - +2.710
     - +0.114
     - ``u_deinterleaver.deinterleave_ram1.sram/A_ADDR[5]``
   * - ``u_deinterleaver.deinterleave_ram2.sram/A_CLK``
     - +1.105
     - +3.266
     - +0.135
     - ``u_deinterleaver.deinterleave_ram2.sram/A_DIN[24]``
   * - ``u_equalizer.channel_ram0.sram/A_CLK``
     - +1.816
     - +1.884
     - +0.024
     - ``u_equalizer.channel_ram0.sram/A_DIN[27]``
   * - ``u_equalizer.channel_ram1.sram/A_CLK``
     - +2.268
     - +2.798
     - +0.128
     - ``u_equalizer.channel_ram1.sram/A_DIN[1]``
   * - ``u_equalizer.channel_ram2.sram/A_CLK``
     - +2.312
     - +2.211
     - +0.081
     - ``u_equalizer.channel_ram2.sram/A_DIN[36]``
   * - ``u_fft.fft_ram0.sram/A_CLK``
     - +0.569
     - +2.437
     - +0.162
     - ``u_fft.fft_ram0.sram/A_DIN[29]``
   * - ``u_fft.fft_ram0.sram/B_CLK``
     - +0.568
     - +2.437
     - +0.162
     - ``u_fft.fft_ram0.sram/A_DIN[29]``
   * - ``u_fft.fft_ram1.sram/A_CLK``
     - +0.515
     - +3.178
     - +0.111
     - ``u_fft.fft_ram1.sram/B_ADDR[2]``
   * - ``u_fft.fft_ram1.sram/B_CLK``
     - +0.514
     - +3.178
     - +0.111
     - ``u_fft.fft_ram1.sram/B_ADDR[2]``
   * - ``u_fft.fft_ram2.sram/A_CLK``
     - +0.712
     - +2.640
     - +0.162
     - ``u_fft.fft_ram2.sram/B_DIN[30]``
   * - ``u_fft.fft_ram2.sram/B_CLK``
     - +0.699
     - +2.640
     - +0.162
     - ``u_fft.fft_ram2.sram/B_DIN[30]``
   * - ``u_viterbi.survivor_ram.sram/A_CLK``
     - +2.321
     - +3.222
     - +0.096
     - ``u_viterbi.survivor_ram.sram/A_ADDR[1]``

Power by group
--------------

Sign-off's per-instance power of run release1.2 (typical corner, the
workload's activity), grouped by ``scripts/power_groups.py``: the clock
network holds the trunk, tree, balance and feed buffers, the clock gates
and the clock multiplexers; registers include their clock pins' internal
power.

.. list-table::
   :header-rows: 1

   * - Group
     - run release1.2 (mW, cells)
   * - clock network
     - 17.38 (2069)
   * - registers
     - 45.16 (12114)
   * - memories
     - 4.45 (10)
   * - logic
     - 14.83 (222161)
   * - total
     - 81.83

