..
   ============================================================================
   views.rst
   Hand-off views checked against flat timing of the layout
   ============================================================================

======================================
Hand-off Views Against the Flat Layout
======================================

The hand-off views were built by ``make -j 3 views`` from the final
database of run full3 (``build/flow/final.odb``, equal bit for bit to the
database that run full3 signed off, as are its DEF and netlist) and
compared with flat timing of the same layout as sign-off exported and
extracted it (``build/signoff/full3/layout/final.def`` and
``parasitics/CORNER.spef``)::

   make view_check LAYOUT_DEF=build/signoff/full3/layout/final.def \
                   SPEF_DIR=build/signoff/full3/parasitics

Sign-off does not read the views, so this is their only check against the
layout. It was run on the full3 layout and again on the release layout
(section 3), at slow_1p08V_125C and fast_1p32V_m40C in both modes. The
typical views were not compared.

1. Method
=========

Each arc is timed flat in OpenROAD under the constraints that its view was
written from, which are the hand-off SDC of the mode without its
set_driving_cell lines. The shift session leaves scan_en and test_mode free
and gives them an input delay on scan_clk, as the shift views see them.
Ports then switch with no transition and outputs carry 10 fF, and the
view's tables are read at those points.

A clock-to-output figure is the arrival at the port after the clock port's
edge. A setup figure is the data delay from the port, less the capture
clock's latency, plus the library setup time, and a hold figure the
reverse. Neither includes clock uncertainty or the common path of a
reference pin. The worst flop of each port and capture edge counts.

The timing model applies derates to its setup and hold figures but not to
its delays: its late and early clock-to-output arcs differ by 5 ps, where
the flat ones differ by 10%. A view written without derates gave the lanes'
setup figures 0.127 ns lower at slow and left its delays unchanged. Each
delay arc is therefore compared with flat timing without derates, and each
check with flat timing under the SDC's derates. The chip's own cell
derates then apply to the delay arcs as to any cell, and must not be put on
the block's check arcs again.

2. Extraction
=============

The first views were written from the router's own extraction. Their
delays came out short and their checks off, by the amounts in this table
(view less flat, slow and fast func, slow shift).

.. list-table::
   :header-rows: 1

   * - Arc
     - Corner
     - Router's extraction (ns)
     - OpenRCX (ns)
   * - dec_data[0] clock-to-output, late rise
     - fast_1p32V_m40C
     - -0.084 (-6.0%)
     - -0.008 (-0.6%)
   * - scan_out[0] clock-to-output, late rise
     - fast_1p32V_m40C
     - -0.085 (-4.3%)
     - +0.003 (+0.2%)
   * - dec_data[0] clock-to-output, late rise
     - slow_1p08V_125C
     - -0.052 (-1.6%)
     - -0.020 (-0.6%)
   * - dec_ready setup, data rising
     - slow_1p08V_125C
     - +0.049
     - +0.000
   * - scan_en setup, data rising
     - slow_1p08V_125C
     - +0.177
     - +0.004
   * - afe_data[0] hold at the rising edge
     - slow_1p08V_125C
     - -0.031
     - -0.003

The same views written in a scratch session from sign-off's SPEF instead
agreed with flat timing within 0.6% on delays and 4 ps on checks, so the
whole difference lay in the extraction. The views' parasitics are now
extracted by OpenRCX from the final DEF with the platform's rules, and the
slow and fast corners scale the capacitance by 1.12 and 0.88, as sign-off
does. The resulting SPEF files equal sign-off's past their header lines.

3. Results
==========

The table below is the output of the check on the views of the release
layout (the layout that runs full4 and release1 signed off, commit
0214bbd), in ns, against sign-off's export and extraction of run full4::

   make view_check LAYOUT_DEF=build/signoff/full4/layout/final.def \
                   SPEF_DIR=build/signoff/full4/parasitics

It gave 108 arcs compared, 2 over 2% and no failure.
Liberty is the view's figure, Flat the flat figure of the same kind
(without derates for a delay, derated for a check), and Other the flat
figure of the other kind. Rows marked * differ by over 2%.

.. code-block:: text

   ==============================================  ================  =====  =======  =======  ==========  ========  =======
   Arc                                             Corner            Mode   Liberty  Flat     Difference  Percent   Other
   ==============================================  ================  =====  =======  =======  ==========  ========  =======
   dec_data[0] rising_edge cell_rise late          slow_1p08V_125C   func     3.124    3.134      -0.010     -0.3     3.291
   dec_data[0] rising_edge cell_fall late          slow_1p08V_125C   func     3.108    3.118      -0.009     -0.3     3.274
   dec_data[0] rising_edge cell_rise early         slow_1p08V_125C   func     3.118    3.129      -0.011     -0.3     2.973
   dec_data[0] rising_edge cell_fall early         slow_1p08V_125C   func     3.103    3.113      -0.009     -0.3     2.957
   dec_ready setup_rising rise_constraint late     slow_1p08V_125C   func     0.416    0.416      +0.000     +0.0     0.183
   dec_ready setup_rising fall_constraint late     slow_1p08V_125C   func     0.451    0.450      +0.001     +0.1     0.212
   hrdata[0] rising_edge cell_rise late            slow_1p08V_125C   func     2.945    2.961      -0.016     -0.5     3.109
   hrdata[0] rising_edge cell_fall late            slow_1p08V_125C   func     2.876    2.891      -0.016     -0.5     3.036
   hrdata[0] rising_edge cell_rise early           slow_1p08V_125C   func     2.941    2.956      -0.015     -0.5     2.809
   hrdata[0] rising_edge cell_fall early           slow_1p08V_125C   func     2.874    2.887      -0.013     -0.4     2.743
   hwdata[0] setup_rising rise_constraint late     slow_1p08V_125C   func    -1.220   -1.220      -0.000     -0.0    -1.338
   hwdata[0] setup_rising fall_constraint late     slow_1p08V_125C   func    -1.174   -1.174      -0.000     -0.0    -1.293
   afe_data[0] setup_rising rise_constraint late   slow_1p08V_125C   func     0.490    0.491      -0.001     -0.1     0.371
   afe_data[0] setup_rising fall_constraint late   slow_1p08V_125C   func     0.578    0.579      -0.001     -0.1     0.456
   afe_data[0] setup_falling rise_constraint late  slow_1p08V_125C   func     0.504    0.508      -0.004     -0.7     0.389
   afe_data[0] setup_falling fall_constraint late  slow_1p08V_125C   func     0.590    0.593      -0.004     -0.6     0.472
   afe_data[0] hold_rising rise_constraint late    slow_1p08V_125C   func    -0.173   -0.169      -0.004     -2.2*   -0.289
   afe_data[0] hold_rising fall_constraint late    slow_1p08V_125C   func    -0.223   -0.219      -0.004     -1.7    -0.343
   afe_data[0] hold_falling rise_constraint late   slow_1p08V_125C   func    -0.189   -0.190      +0.000     +0.1    -0.308
   afe_data[0] hold_falling fall_constraint late   slow_1p08V_125C   func    -0.237   -0.237      +0.000     +0.0    -0.359
   afe_data[1] setup_rising rise_constraint late   slow_1p08V_125C   func     0.555    0.555      -0.000     -0.1     0.433
   afe_data[1] setup_rising fall_constraint late   slow_1p08V_125C   func     0.634    0.635      -0.000     -0.1     0.509
   afe_data[1] setup_falling rise_constraint late  slow_1p08V_125C   func     0.569    0.572      -0.004     -0.6     0.451
   afe_data[1] setup_falling fall_constraint late  slow_1p08V_125C   func     0.645    0.649      -0.004     -0.6     0.525
   afe_data[1] hold_rising rise_constraint late    slow_1p08V_125C   func    -0.232   -0.229      -0.004     -1.6    -0.351
   afe_data[1] hold_rising fall_constraint late    slow_1p08V_125C   func    -0.277   -0.273      -0.004     -1.4    -0.399
   afe_data[1] hold_falling rise_constraint late   slow_1p08V_125C   func    -0.248   -0.248      +0.000     +0.0    -0.370
   afe_data[1] hold_falling fall_constraint late   slow_1p08V_125C   func    -0.290   -0.290      +0.000     +0.0    -0.415
   afe_data[2] setup_rising rise_constraint late   slow_1p08V_125C   func     0.503    0.503      -0.001     -0.1     0.383
   afe_data[2] setup_rising fall_constraint late   slow_1p08V_125C   func     0.586    0.586      -0.001     -0.1     0.463
   afe_data[2] setup_falling rise_constraint late  slow_1p08V_125C   func     0.517    0.521      -0.004     -0.7     0.402
   afe_data[2] setup_falling fall_constraint late  slow_1p08V_125C   func     0.600    0.603      -0.004     -0.6     0.481
   afe_data[2] hold_rising rise_constraint late    slow_1p08V_125C   func    -0.184   -0.181      -0.004     -2.0*   -0.301
   afe_data[2] hold_rising fall_constraint late    slow_1p08V_125C   func    -0.232   -0.228      -0.004     -1.6    -0.352
   afe_data[2] hold_falling rise_constraint late   slow_1p08V_125C   func    -0.201   -0.201      +0.000     +0.0    -0.321
   afe_data[2] hold_falling fall_constraint late   slow_1p08V_125C   func    -0.246   -0.246      +0.000     +0.0    -0.369
   afe_frame setup_rising rise_constraint late     slow_1p08V_125C   func     0.537    0.538      -0.001     -0.1     0.416
   afe_frame setup_rising fall_constraint late     slow_1p08V_125C   func     0.620    0.620      -0.001     -0.1     0.496
   afe_frame setup_falling rise_constraint late    slow_1p08V_125C   func     0.552    0.555      -0.004     -0.7     0.435
   afe_frame setup_falling fall_constraint late    slow_1p08V_125C   func     0.632    0.635      -0.004     -0.6     0.511
   afe_frame hold_rising rise_constraint late      slow_1p08V_125C   func    -0.216   -0.212      -0.004     -1.7    -0.334
   afe_frame hold_rising fall_constraint late      slow_1p08V_125C   func    -0.261   -0.257      -0.004     -1.4    -0.383
   afe_frame hold_falling rise_constraint late     slow_1p08V_125C   func    -0.232   -0.233      +0.000     +0.0    -0.353
   afe_frame hold_falling fall_constraint late     slow_1p08V_125C   func    -0.275   -0.275      +0.000     +0.0    -0.399
   scan_out[0] rising_edge cell_rise late          slow_1p08V_125C   shift    5.023    5.029      -0.006     -0.1     5.281
   scan_out[0] rising_edge cell_fall late          slow_1p08V_125C   shift    4.943    4.949      -0.005     -0.1     5.196
   scan_out[0] rising_edge cell_rise early         slow_1p08V_125C   shift    5.001    5.024      -0.024     -0.5     4.773
   scan_out[0] rising_edge cell_fall early         slow_1p08V_125C   shift    4.922    4.944      -0.022     -0.4     4.697
   scan_in[0] setup_rising rise_constraint late    slow_1p08V_125C   shift   -1.434   -1.434      +0.000     +0.0    -1.596
   scan_in[0] setup_rising fall_constraint late    slow_1p08V_125C   shift   -1.524   -1.523      -0.000     -0.0    -1.680
   scan_in[0] hold_rising rise_constraint late     slow_1p08V_125C   shift    1.852    1.841      +0.011     +0.6     1.679
   scan_in[0] hold_rising fall_constraint late     slow_1p08V_125C   shift    1.965    1.954      +0.012     +0.6     1.796
   scan_en setup_rising rise_constraint late       slow_1p08V_125C   shift   11.398   11.397      +0.001     +0.0    10.596
   scan_en setup_rising fall_constraint late       slow_1p08V_125C   shift    9.950    9.950      +0.001     +0.0     9.218
   dec_data[0] rising_edge cell_rise late          fast_1p32V_m40C   func     1.347    1.351      -0.004     -0.3     1.418
   dec_data[0] rising_edge cell_fall late          fast_1p32V_m40C   func     1.342    1.346      -0.004     -0.3     1.413
   dec_data[0] rising_edge cell_rise early         fast_1p32V_m40C   func     1.346    1.349      -0.003     -0.2     1.281
   dec_data[0] rising_edge cell_fall early         fast_1p32V_m40C   func     1.341    1.344      -0.002     -0.2     1.276
   dec_ready setup_rising rise_constraint late     fast_1p32V_m40C   func     0.012    0.012      -0.000     -0.8    -0.084
   dec_ready setup_rising fall_constraint late     fast_1p32V_m40C   func     0.078    0.079      -0.000     -0.5    -0.022
   hrdata[0] rising_edge cell_rise late            fast_1p32V_m40C   func     1.261    1.266      -0.005     -0.4     1.329
   hrdata[0] rising_edge cell_fall late            fast_1p32V_m40C   func     1.238    1.242      -0.004     -0.3     1.304
   hrdata[0] rising_edge cell_rise early           fast_1p32V_m40C   func     1.261    1.265      -0.004     -0.3     1.202
   hrdata[0] rising_edge cell_fall early           fast_1p32V_m40C   func     1.238    1.241      -0.003     -0.2     1.179
   hwdata[0] setup_rising rise_constraint late     fast_1p32V_m40C   func    -0.553   -0.552      -0.001     -0.2    -0.604
   hwdata[0] setup_rising fall_constraint late     fast_1p32V_m40C   func    -0.539   -0.538      -0.001     -0.2    -0.591
   afe_data[0] setup_rising rise_constraint late   fast_1p32V_m40C   func     0.192    0.192      -0.000     -0.2     0.140
   afe_data[0] setup_rising fall_constraint late   fast_1p32V_m40C   func     0.205    0.205      -0.000     -0.2     0.152
   afe_data[0] setup_falling rise_constraint late  fast_1p32V_m40C   func     0.197    0.198      -0.001     -0.4     0.146
   afe_data[0] setup_falling fall_constraint late  fast_1p32V_m40C   func     0.209    0.210      -0.001     -0.4     0.157
   afe_data[0] hold_rising rise_constraint late    fast_1p32V_m40C   func    -0.057   -0.057      -0.001     -0.9    -0.109
   afe_data[0] hold_rising fall_constraint late    fast_1p32V_m40C   func    -0.062   -0.061      -0.001     -0.9    -0.114
   afe_data[0] hold_falling rise_constraint late   fast_1p32V_m40C   func    -0.064   -0.064      -0.000     -0.1    -0.116
   afe_data[0] hold_falling fall_constraint late   fast_1p32V_m40C   func    -0.067   -0.067      -0.000     -0.1    -0.120
   afe_data[1] setup_rising rise_constraint late   fast_1p32V_m40C   func     0.209    0.209      -0.000     -0.1     0.156
   afe_data[1] setup_rising fall_constraint late   fast_1p32V_m40C   func     0.223    0.224      -0.000     -0.1     0.170
   afe_data[1] setup_falling rise_constraint late  fast_1p32V_m40C   func     0.213    0.214      -0.001     -0.4     0.161
   afe_data[1] setup_falling fall_constraint late  fast_1p32V_m40C   func     0.227    0.228      -0.001     -0.4     0.175
   afe_data[1] hold_rising rise_constraint late    fast_1p32V_m40C   func    -0.075   -0.074      -0.001     -0.8    -0.128
   afe_data[1] hold_rising fall_constraint late    fast_1p32V_m40C   func    -0.079   -0.078      -0.001     -0.7    -0.132
   afe_data[1] hold_falling rise_constraint late   fast_1p32V_m40C   func    -0.080   -0.080      -0.000     -0.1    -0.134
   afe_data[1] hold_falling fall_constraint late   fast_1p32V_m40C   func    -0.084   -0.084      -0.000     -0.1    -0.137
   afe_data[2] setup_rising rise_constraint late   fast_1p32V_m40C   func     0.193    0.194      -0.000     -0.2     0.141
   afe_data[2] setup_rising fall_constraint late   fast_1p32V_m40C   func     0.208    0.208      -0.000     -0.2     0.155
   afe_data[2] setup_falling rise_constraint late  fast_1p32V_m40C   func     0.201    0.202      -0.001     -0.4     0.149
   afe_data[2] setup_falling fall_constraint late  fast_1p32V_m40C   func     0.212    0.213      -0.001     -0.4     0.160
   afe_data[2] hold_rising rise_constraint late    fast_1p32V_m40C   func    -0.061   -0.060      -0.001     -0.9    -0.113
   afe_data[2] hold_rising fall_constraint late    fast_1p32V_m40C   func    -0.065   -0.064      -0.001     -0.8    -0.117
   afe_data[2] hold_falling rise_constraint late   fast_1p32V_m40C   func    -0.067   -0.067      -0.000     -0.1    -0.119
   afe_data[2] hold_falling fall_constraint late   fast_1p32V_m40C   func    -0.070   -0.070      -0.000     -0.1    -0.123
   afe_frame setup_rising rise_constraint late     fast_1p32V_m40C   func     0.205    0.206      -0.000     -0.2     0.152
   afe_frame setup_rising fall_constraint late     fast_1p32V_m40C   func     0.218    0.218      -0.000     -0.1     0.164
   afe_frame setup_falling rise_constraint late    fast_1p32V_m40C   func     0.211    0.212      -0.001     -0.4     0.159
   afe_frame setup_falling fall_constraint late    fast_1p32V_m40C   func     0.222    0.223      -0.001     -0.4     0.170
   afe_frame hold_rising rise_constraint late      fast_1p32V_m40C   func    -0.070   -0.069      -0.001     -0.8    -0.122
   afe_frame hold_rising fall_constraint late      fast_1p32V_m40C   func    -0.074   -0.073      -0.001     -0.7    -0.127
   afe_frame hold_falling rise_constraint late     fast_1p32V_m40C   func    -0.076   -0.076      -0.000     -0.1    -0.129
   afe_frame hold_falling fall_constraint late     fast_1p32V_m40C   func    -0.079   -0.079      -0.000     -0.1    -0.132
   scan_out[0] rising_edge cell_rise late          fast_1p32V_m40C   shift    2.016    2.013      +0.003     +0.1     2.114
   scan_out[0] rising_edge cell_fall late          fast_1p32V_m40C   shift    1.986    1.983      +0.003     +0.2     2.082
   scan_out[0] rising_edge cell_rise early         fast_1p32V_m40C   shift    2.003    2.011      -0.008     -0.4     1.910
   scan_out[0] rising_edge cell_fall early         fast_1p32V_m40C   shift    1.974    1.981      -0.007     -0.4     1.882
   scan_in[0] setup_rising rise_constraint late    fast_1p32V_m40C   shift   -0.705   -0.706      +0.000     +0.1    -0.776
   scan_in[0] setup_rising fall_constraint late    fast_1p32V_m40C   shift   -0.741   -0.741      +0.000     +0.1    -0.810
   scan_in[0] hold_rising rise_constraint late     fast_1p32V_m40C   shift    0.887    0.877      +0.010     +1.2     0.806
   scan_in[0] hold_rising fall_constraint late     fast_1p32V_m40C   shift    0.930    0.919      +0.010     +1.1     0.850
   scan_en setup_rising rise_constraint late       fast_1p32V_m40C   shift    3.966    3.966      +0.000     +0.0     3.667
   scan_en setup_rising fall_constraint late       fast_1p32V_m40C   shift    3.452    3.451      +0.001     +0.0     3.176
   ==============================================  ================  =====  =======  =======  ==========  ========  =======

On the release layout every delay arc lies within 0.5% of flat timing (at
most 16 ps, on hrdata[0] at slow), and every setup or hold figure within
12 ps (scan_in[0] hold at slow). The 2 rows over 2% are hold figures of
AFE lanes at the rising edge at slow (-0.169 and -0.181 ns flat), where the
view is 4 ps lower. The same figures at the falling edge agree to the
picosecond. On the full3 layout, the first run of the check, delays were
within 1% (27 ps) and 15 such lane hold rows were 1 to 3 ps over 2%.
Section 4 traces these few picoseconds.

4. The Lane Hold Rows
=====================

Each AFE lane port is captured by two flops of u_afe_capture, rise_data at
the rising edge of afe_clk and fall_data, behind the inverter
u_afe_capture._021_, at the falling edge. afe_clk reaches both through the
clock mux u_afe_clock_mux.mux (sg13g2_mux2_2) on its input A0. The select S
is held at 0 by the case analysis on test_mode.

The flat figures of the release layout were made again in OpenROAD with
scripts/view_check.tcl and scripts/view_check.py, on copies of the release
build and sign-off's export and extraction of run full4. At slow and fast
func they came out equal in every digit to those behind section 3. The paths
of afe_data[0] were then reported with ``report_checks -format
full_clock_expanded``, in OpenROAD and in the router on the same DEF, SPEF
and constraints. From that session the router wrote the slow func view
again, identical to the hand-off view below its header lines, so its path
reports hold the terms of the view. The view's figure is its table entry at
zero transitions, read with no interpolation.

The terms of the two checks of afe_data[0] that differ are listed below
(slow_1p08V_125C, func, data rising, derated as in the check, ns).

.. list-table::
   :header-rows: 1

   * - Term
     - Hold, rising edge, flat
     - Hold, rising edge, view
     - Setup, falling edge, flat
     - Setup, falling edge, view
   * - Data delay, port to D
     - 1.15522
     - 1.15522
     - 1.27692
     - 1.27692
   * - Transition at afe_clk
     - 0
     - 0
     - 0
     - 0
   * - Delay of the clock mux
     - 0.18327
     - 0.18326
     - 0.20947
     - 0.20944
   * - Transition at the mux output X
     - 0.08793
     - 0.08138
     - 0.08188
     - 0.08885
   * - Delay of clkbuf_0__0649_
     - 0.14623
     - 0.14224
     - 0.13454
     - 0.13801
   * - Clock latency at CLK
     - 1.24248
     - 1.23886
     - 1.09939
     - 1.10315
   * - Library hold or setup time
     - -0.25639
     - -0.25642
     - 0.33060
     - 0.33063
   * - Common path removed
     - 0
     - 0
     - 0
     - 0
   * - Figure
     - -0.16912
     - -0.17277
     - 0.50813
     - 0.50440

The data delays, the mux delay and the library times agree within
0.03 ps. Both sides derate the clock and the data path by 1.05 late and 0.95
early, and the clock port switches with no transition in both. No common
path is removed, because the data path starts at a port. The difference
lies in the clock latency, and it starts at the transition of the mux
output, which sets the delay of the first clock buffer. The router takes
that transition from the arc A0 to X that afe_clk passes through. OpenROAD
takes the worst transition over every arc into X, the arcs from S included,
although S is constant. ``report_dcalc`` on the mux gives the arc from A0
a driver transition of 0.08118 ns rising and 0.08868 ns falling. The late
rising transition of 0.08793 ns is instead that of the arc from S rising to
X rising, and the early falling one of 0.08188 ns that of S rising to X
falling. These two move by about 7 ps and the other two by under 0.4 ps, so
the difference shows on hold at the rising edge and setup at the falling
edge, which use them, and not on the two other checks.

The check was run again with the arc from S disabled in the flat session,
by one line added to its copy of the constraints::

   set_disable_timing -from S -to X [get_cells u_afe_clock_mux.mux]

The two rows over 2% then changed as follows (ns).

.. list-table::
   :header-rows: 1

   * - Arc
     - Liberty
     - Flat
     - Flat, arc from S disabled
   * - afe_data[0] hold_rising rise_constraint late
     - -0.17277
     - -0.16912 (-2.2%)
     - -0.17327 (+0.3%)
   * - afe_data[2] hold_rising rise_constraint late
     - -0.18428
     - -0.18062 (-2.0%)
     - -0.18477 (+0.3%)

Every lane row at slow func then lay within 0.5 ps of the view and none
over 2%, and the figures of the other ports did not change. At
fast_1p32V_m40C the largest lane difference fell from 0.9 to 0.3 ps.
With the same arc disabled in the core and bus clock muxes as well, the late
clock-to-output figures of dec_data[0] and hrdata[0] came 2 and 4 ps closer
to the view. The remaining 8 and 12 ps of these delay arcs were not traced,
and the full3 layout was not run again.

In func mode test_mode is held at 0, so S never switches and afe_clk passes
the mux through A0 alone. The view's figures are therefore those of the
circuit, and the 4 ps is pessimism of the flat reference, not an error of
the view. Against flat timing of the block in OpenROAD, a chip timed with
the view sees the lanes' hold check at the rising edge and setup check at
the falling edge 3.7 ps less demanding. Under the hand-off constraints at
slow, afe_data[0] has 3.12 ns of hold slack at the rising edge and 1.99 ns
of setup slack at the falling edge. The views need no change, and the check
itself was not changed.

5. Release 1.1
==============

The views of release 1.1 were built by ``make -j 3 views`` from the layout
that run full5 signed off, committed at ff0177a, and checked against run
full5's export and extraction::

   make view_check LAYOUT_DEF=build/signoff/full5/layout/final.def \
                   SPEF_DIR=build/signoff/full5/parasitics

It gave 108 arcs compared, 10 over 2% and no failure. Every row over 2% is
a lane hold check at the rising edge, the kind that section 4 traces to the
clock mux's select arcs in flat timing. At slow the two rows are 4 ps over
the view, as in release 1.0. At fast the eight rows differ by 1 ps on hold
figures of about -0.04 ns, which is 2.0% to 2.7%. The other 98 rows lie
within 2%, the delay arcs within 0.5% and the checks within 12 ps. ``make sdc_check`` read both
hand-off SDCs alone with no error. The rows over 2% are these.

.. code-block:: text

   afe_data[0] hold_rising rise_constraint late    slow_1p08V_125C   func    -0.174   -0.170      -0.004     -2.2*   -0.292
   afe_data[1] hold_rising rise_constraint late    slow_1p08V_125C   func    -0.189   -0.185      -0.004     -2.0*   -0.308
   afe_data[0] hold_rising rise_constraint late    fast_1p32V_m40C   func    -0.039   -0.038      -0.001     -2.7*   -0.092
   afe_data[0] hold_rising fall_constraint late    fast_1p32V_m40C   func    -0.042   -0.041      -0.001     -2.4*   -0.096
   afe_data[1] hold_rising rise_constraint late    fast_1p32V_m40C   func    -0.044   -0.043      -0.001     -2.4*   -0.097
   afe_data[1] hold_rising fall_constraint late    fast_1p32V_m40C   func    -0.047   -0.046      -0.001     -2.2*   -0.101
   afe_data[2] hold_rising rise_constraint late    fast_1p32V_m40C   func    -0.044   -0.043      -0.001     -2.4*   -0.097
   afe_data[2] hold_rising fall_constraint late    fast_1p32V_m40C   func    -0.048   -0.047      -0.001     -2.2*   -0.101
   afe_frame hold_rising rise_constraint late      fast_1p32V_m40C   func    -0.045   -0.044      -0.001     -2.3*   -0.099
   afe_frame hold_rising fall_constraint late      fast_1p32V_m40C   func    -0.050   -0.049      -0.001     -2.0*   -0.104

6. Release 1.2
==============

Release 1.2 adds a capture view at each corner and the stand-alone
``plrx_capture.sdc``. The capture view has scan_clk as its only clock,
setup and hold arcs from every input that is not held, scan_en and the
lanes at both edges, and clock-to-output arcs to every output. test_mode,
the three resets and the functional clock ports have no arcs. The views of
release 1.2 were built by ``make -j 3 views`` from the release 1.2 layout
(commit 40c086e holds them) and checked against run full7's export and
extraction::

   make sdc_check view_check LAYOUT_DEF=build/signoff/full7/layout/final.def \
                             SPEF_DIR=build/signoff/full7/parasitics

It gave 228 arcs compared (108 of func and shift as before, 120 of
capture), 3 over 2% and no failure. The capture rows of the falling-edge
checks are compared at their own edge, as the flat search would otherwise
report them one period off. The rows over 2% differ by 1 to 2 ps on figures
near zero.

.. code-block:: text

   afe_data[0] hold_rising rise_constraint late    fast_1p32V_m40C   func      -0.037   -0.037      -0.001     -2.0*   -0.091
   dec_ready setup_rising rise_constraint late     fast_1p32V_m40C   capture   -0.056   -0.055      -0.002     -2.9*   -0.162
   dec_ready setup_rising fall_constraint late     fast_1p32V_m40C   capture    0.017    0.019      -0.002     -8.9*   -0.092

The lane hold rows of func, which section 4 traces to the flat reference,
are now within 2% but one. ``make sdc_check`` read the three hand-off SDCs
alone with no error (capture: scan_clk, 308 port delays with a reference
pin, test_mode and the three resets held at 1, scan_en free).
``make view_check_bad`` rejected the damaged func view for both of its
faults and the capture view with scan_en and test_mode swapped for eight
missing scan_en arcs and the arcs on the held test_mode, and
``make sdc_check_bad`` rejected the capture SDC that holds scan_en.

7. Other Checks
===============

``make sdc_check`` read each hand-off SDC alone, in a fresh session, on the
hand-off netlist, with no error or warning (func: clocks afe_clk, clk_core
and hclk, 300 port delays with a reference pin; shift: scan_clk, 312).
``make sdc_check_bad`` and ``make view_check_bad`` rejected their bad
copies as expected. ``signoff run signoff/plrx.toml --only rebuilt``
passed 9 of 9 items, and failed once on a committed view with one delay
altered from 3.25949 to 3.45949 ns (dec_error, slow func), which was then
restored. Two builds of the views into separate folders, each taking 3.4
minutes with ``make -j 3 views`` (6 threads), gave identical LEF, netlist,
SDC and Liberty files, and SPEF files that differ only in their date line.

8. Not Checked
==============

The typical views, the hold arcs of dec_ready and hwdata, and ports other
than those in the table were not compared. The LEF was not compared with
the layout's pins, and the netlist and GDS of the hand-off were not checked
beyond the SDC read-back on the netlist. The func views keep clock-to-output
arcs on scan_out and the lanes' same-edge setup arcs, which the SDC
excludes, because the timing model leaves out exceptions with -through or
-to.
