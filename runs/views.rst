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
layout. It was run once on the full3 layout, at slow_1p08V_125C and
fast_1p32V_m40C in both modes. The typical views were not compared.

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

The table below is the output of the check on the committed views, in ns.
Liberty is the view's figure, Flat the flat figure of the same kind
(without derates for a delay, derated for a check), and Other the flat
figure of the other kind. Rows marked * differ by over 2%.

.. code-block:: text

   ==============================================  ================  =====  =======  =======  ==========  ========  =======
   Arc                                             Corner            Mode   Liberty  Flat     Difference  Percent   Other
   ==============================================  ================  =====  =======  =======  ==========  ========  =======
   dec_data[0] rising_edge cell_rise late          slow_1p08V_125C   func     3.259    3.279      -0.020     -0.6     3.443
   dec_data[0] rising_edge cell_fall late          slow_1p08V_125C   func     3.239    3.257      -0.018     -0.6     3.420
   dec_data[0] rising_edge cell_rise early         slow_1p08V_125C   func     3.254    3.276      -0.022     -0.7     3.112
   dec_data[0] rising_edge cell_fall early         slow_1p08V_125C   func     3.234    3.254      -0.019     -0.6     3.091
   dec_ready setup_rising rise_constraint late     slow_1p08V_125C   func     0.729    0.729      +0.000     +0.0     0.489
   dec_ready setup_rising fall_constraint late     slow_1p08V_125C   func     0.651    0.650      +0.001     +0.1     0.413
   hrdata[0] rising_edge cell_rise late            slow_1p08V_125C   func     3.145    3.172      -0.026     -0.8     3.330
   hrdata[0] rising_edge cell_fall late            slow_1p08V_125C   func     3.083    3.108      -0.025     -0.8     3.264
   hrdata[0] rising_edge cell_rise early           slow_1p08V_125C   func     3.142    3.169      -0.027     -0.8     3.010
   hrdata[0] rising_edge cell_fall early           slow_1p08V_125C   func     3.081    3.105      -0.024     -0.8     2.950
   hwdata[0] setup_rising rise_constraint late     slow_1p08V_125C   func    -0.637   -0.636      -0.000     -0.1    -0.781
   hwdata[0] setup_rising fall_constraint late     slow_1p08V_125C   func    -0.650   -0.650      -0.000     -0.0    -0.793
   afe_data[0] setup_rising rise_constraint late   slow_1p08V_125C   func     0.406    0.406      -0.000     -0.1     0.279
   afe_data[0] setup_rising fall_constraint late   slow_1p08V_125C   func     0.485    0.485      -0.000     -0.1     0.355
   afe_data[0] setup_falling rise_constraint late  slow_1p08V_125C   func     0.391    0.395      -0.004     -1.0     0.267
   afe_data[0] setup_falling fall_constraint late  slow_1p08V_125C   func     0.478    0.482      -0.004     -0.8     0.351
   afe_data[0] hold_rising rise_constraint late    slow_1p08V_125C   func    -0.076   -0.073      -0.003     -3.8*   -0.200
   afe_data[0] hold_rising fall_constraint late    slow_1p08V_125C   func    -0.119   -0.116      -0.003     -2.4*   -0.246
   afe_data[0] hold_falling rise_constraint late   slow_1p08V_125C   func    -0.057   -0.057      +0.000     +0.2    -0.185
   afe_data[0] hold_falling fall_constraint late   slow_1p08V_125C   func    -0.106   -0.106      +0.000     +0.1    -0.237
   afe_data[1] setup_rising rise_constraint late   slow_1p08V_125C   func     0.401    0.401      -0.000     -0.1     0.275
   afe_data[1] setup_rising fall_constraint late   slow_1p08V_125C   func     0.480    0.480      -0.000     -0.1     0.351
   afe_data[1] setup_falling rise_constraint late  slow_1p08V_125C   func     0.386    0.390      -0.004     -1.0     0.262
   afe_data[1] setup_falling fall_constraint late  slow_1p08V_125C   func     0.471    0.475      -0.004     -0.8     0.344
   afe_data[1] hold_rising rise_constraint late    slow_1p08V_125C   func    -0.071   -0.068      -0.003     -4.1*   -0.195
   afe_data[1] hold_rising fall_constraint late    slow_1p08V_125C   func    -0.115   -0.112      -0.003     -2.5*   -0.242
   afe_data[1] hold_falling rise_constraint late   slow_1p08V_125C   func    -0.052   -0.052      +0.000     +0.2    -0.180
   afe_data[1] hold_falling fall_constraint late   slow_1p08V_125C   func    -0.102   -0.102      +0.000     +0.1    -0.233
   afe_data[2] setup_rising rise_constraint late   slow_1p08V_125C   func     0.424    0.424      -0.000     -0.1     0.296
   afe_data[2] setup_rising fall_constraint late   slow_1p08V_125C   func     0.501    0.501      -0.000     -0.1     0.370
   afe_data[2] setup_falling rise_constraint late  slow_1p08V_125C   func     0.408    0.412      -0.004     -1.0     0.283
   afe_data[2] setup_falling fall_constraint late  slow_1p08V_125C   func     0.489    0.493      -0.004     -0.8     0.361
   afe_data[2] hold_rising rise_constraint late    slow_1p08V_125C   func    -0.091   -0.088      -0.003     -3.2*   -0.216
   afe_data[2] hold_rising fall_constraint late    slow_1p08V_125C   func    -0.132   -0.129      -0.003     -2.2*   -0.260
   afe_data[2] hold_falling rise_constraint late   slow_1p08V_125C   func    -0.072   -0.072      +0.000     +0.1    -0.201
   afe_data[2] hold_falling fall_constraint late   slow_1p08V_125C   func    -0.118   -0.118      +0.000     +0.1    -0.250
   afe_frame setup_rising rise_constraint late     slow_1p08V_125C   func     0.412    0.412      -0.000     -0.1     0.285
   afe_frame setup_rising fall_constraint late     slow_1p08V_125C   func     0.491    0.491      -0.000     -0.1     0.361
   afe_frame setup_falling rise_constraint late    slow_1p08V_125C   func     0.396    0.400      -0.004     -1.0     0.272
   afe_frame setup_falling fall_constraint late    slow_1p08V_125C   func     0.481    0.485      -0.004     -0.8     0.354
   afe_frame hold_rising rise_constraint late      slow_1p08V_125C   func    -0.081   -0.078      -0.003     -3.6*   -0.205
   afe_frame hold_rising fall_constraint late      slow_1p08V_125C   func    -0.123   -0.120      -0.003     -2.3*   -0.251
   afe_frame hold_falling rise_constraint late     slow_1p08V_125C   func    -0.061   -0.061      +0.000     +0.1    -0.189
   afe_frame hold_falling fall_constraint late     slow_1p08V_125C   func    -0.109   -0.109      +0.000     +0.1    -0.241
   scan_out[0] rising_edge cell_rise late          slow_1p08V_125C   shift    4.940    4.942      -0.002     -0.0     5.189
   scan_out[0] rising_edge cell_fall late          slow_1p08V_125C   shift    4.900    4.901      -0.001     -0.0     5.146
   scan_out[0] rising_edge cell_rise early         slow_1p08V_125C   shift    4.915    4.938      -0.023     -0.5     4.692
   scan_out[0] rising_edge cell_fall early         slow_1p08V_125C   shift    4.877    4.897      -0.020     -0.4     4.652
   scan_in[0] setup_rising rise_constraint late    slow_1p08V_125C   shift   -1.141   -1.140      -0.001     -0.1    -1.326
   scan_in[0] setup_rising fall_constraint late    slow_1p08V_125C   shift   -1.277   -1.276      -0.000     -0.0    -1.456
   scan_in[0] hold_rising rise_constraint late     slow_1p08V_125C   shift    1.603    1.593      +0.010     +0.6     1.406
   scan_in[0] hold_rising fall_constraint late     slow_1p08V_125C   shift    1.758    1.749      +0.009     +0.5     1.569
   scan_en setup_rising rise_constraint late       slow_1p08V_125C   shift    6.893    6.888      +0.004     +0.1     6.315
   scan_en setup_rising fall_constraint late       slow_1p08V_125C   shift    6.219    6.218      +0.001     +0.0     5.688
   dec_data[0] rising_edge cell_rise late          fast_1p32V_m40C   func     1.401    1.409      -0.008     -0.6     1.479
   dec_data[0] rising_edge cell_fall late          fast_1p32V_m40C   func     1.396    1.402      -0.007     -0.5     1.473
   dec_data[0] rising_edge cell_rise early         fast_1p32V_m40C   func     1.400    1.407      -0.007     -0.5     1.336
   dec_data[0] rising_edge cell_fall early         fast_1p32V_m40C   func     1.394    1.401      -0.006     -0.4     1.331
   dec_ready setup_rising rise_constraint late     fast_1p32V_m40C   func     0.145    0.145      +0.000     +0.1     0.045
   dec_ready setup_rising fall_constraint late     fast_1p32V_m40C   func     0.113    0.113      -0.000     -0.1     0.015
   hrdata[0] rising_edge cell_rise late            fast_1p32V_m40C   func     1.311    1.319      -0.008     -0.6     1.385
   hrdata[0] rising_edge cell_fall late            fast_1p32V_m40C   func     1.292    1.299      -0.007     -0.5     1.364
   hrdata[0] rising_edge cell_rise early           fast_1p32V_m40C   func     1.310    1.318      -0.008     -0.6     1.252
   hrdata[0] rising_edge cell_fall early           fast_1p32V_m40C   func     1.291    1.298      -0.007     -0.5     1.233
   hwdata[0] setup_rising rise_constraint late     fast_1p32V_m40C   func    -0.334   -0.334      -0.001     -0.2    -0.395
   hwdata[0] setup_rising fall_constraint late     fast_1p32V_m40C   func    -0.344   -0.343      -0.001     -0.2    -0.404
   afe_data[0] setup_rising rise_constraint late   fast_1p32V_m40C   func     0.162    0.162      -0.000     -0.2     0.107
   afe_data[0] setup_rising fall_constraint late   fast_1p32V_m40C   func     0.176    0.176      -0.000     -0.2     0.120
   afe_data[0] setup_falling rise_constraint late  fast_1p32V_m40C   func     0.149    0.150      -0.001     -0.7     0.094
   afe_data[0] setup_falling fall_constraint late  fast_1p32V_m40C   func     0.162    0.163      -0.001     -0.6     0.107
   afe_data[0] hold_rising rise_constraint late    fast_1p32V_m40C   func    -0.025   -0.024      -0.001     -2.4*   -0.079
   afe_data[0] hold_rising fall_constraint late    fast_1p32V_m40C   func    -0.028   -0.028      -0.001     -2.1*   -0.083
   afe_data[0] hold_falling rise_constraint late   fast_1p32V_m40C   func    -0.008   -0.008      -0.000     -1.2    -0.063
   afe_data[0] hold_falling fall_constraint late   fast_1p32V_m40C   func    -0.013   -0.013      -0.000     -0.6    -0.069
   afe_data[1] setup_rising rise_constraint late   fast_1p32V_m40C   func     0.160    0.160      -0.000     -0.2     0.106
   afe_data[1] setup_rising fall_constraint late   fast_1p32V_m40C   func     0.174    0.174      -0.000     -0.2     0.119
   afe_data[1] setup_falling rise_constraint late  fast_1p32V_m40C   func     0.145    0.146      -0.001     -0.7     0.090
   afe_data[1] setup_falling fall_constraint late  fast_1p32V_m40C   func     0.160    0.161      -0.001     -0.6     0.105
   afe_data[1] hold_rising rise_constraint late    fast_1p32V_m40C   func    -0.024   -0.023      -0.001     -2.6*   -0.078
   afe_data[1] hold_rising fall_constraint late    fast_1p32V_m40C   func    -0.027   -0.026      -0.001     -2.2*   -0.082
   afe_data[1] hold_falling rise_constraint late   fast_1p32V_m40C   func    -0.006   -0.006      -0.000     -1.4    -0.062
   afe_data[1] hold_falling fall_constraint late   fast_1p32V_m40C   func    -0.011   -0.011      -0.000     -0.8    -0.067
   afe_data[2] setup_rising rise_constraint late   fast_1p32V_m40C   func     0.169    0.169      -0.000     -0.2     0.114
   afe_data[2] setup_rising fall_constraint late   fast_1p32V_m40C   func     0.180    0.180      -0.000     -0.2     0.125
   afe_data[2] setup_falling rise_constraint late  fast_1p32V_m40C   func     0.151    0.152      -0.001     -0.7     0.096
   afe_data[2] setup_falling fall_constraint late  fast_1p32V_m40C   func     0.166    0.167      -0.001     -0.6     0.110
   afe_data[2] hold_rising rise_constraint late    fast_1p32V_m40C   func    -0.030   -0.029      -0.001     -2.0*   -0.084
   afe_data[2] hold_rising fall_constraint late    fast_1p32V_m40C   func    -0.032   -0.032      -0.001     -1.9    -0.087
   afe_data[2] hold_falling rise_constraint late   fast_1p32V_m40C   func    -0.012   -0.012      -0.000     -0.9    -0.068
   afe_data[2] hold_falling fall_constraint late   fast_1p32V_m40C   func    -0.016   -0.016      -0.000     -0.6    -0.073
   afe_frame setup_rising rise_constraint late     fast_1p32V_m40C   func     0.165    0.166      -0.000     -0.2     0.111
   afe_frame setup_rising fall_constraint late     fast_1p32V_m40C   func     0.177    0.177      -0.000     -0.2     0.122
   afe_frame setup_falling rise_constraint late    fast_1p32V_m40C   func     0.150    0.151      -0.001     -0.7     0.095
   afe_frame setup_falling fall_constraint late    fast_1p32V_m40C   func     0.163    0.164      -0.001     -0.6     0.107
   afe_frame hold_rising rise_constraint late      fast_1p32V_m40C   func    -0.027   -0.026      -0.001     -2.3*   -0.081
   afe_frame hold_rising fall_constraint late      fast_1p32V_m40C   func    -0.029   -0.029      -0.001     -2.0*   -0.084
   afe_frame hold_falling rise_constraint late     fast_1p32V_m40C   func    -0.009   -0.008      -0.000     -1.2    -0.064
   afe_frame hold_falling fall_constraint late     fast_1p32V_m40C   func    -0.013   -0.013      -0.000     -0.7    -0.069
   scan_out[0] rising_edge cell_rise late          fast_1p32V_m40C   shift    1.957    1.954      +0.003     +0.2     2.051
   scan_out[0] rising_edge cell_fall late          fast_1p32V_m40C   shift    1.946    1.942      +0.004     +0.2     2.039
   scan_out[0] rising_edge cell_rise early         fast_1p32V_m40C   shift    1.944    1.952      -0.008     -0.4     1.854
   scan_out[0] rising_edge cell_fall early         fast_1p32V_m40C   shift    1.933    1.940      -0.007     -0.4     1.843
   scan_in[0] setup_rising rise_constraint late    fast_1p32V_m40C   shift   -0.612   -0.612      +0.000     +0.1    -0.692
   scan_in[0] setup_rising fall_constraint late    fast_1p32V_m40C   shift   -0.666   -0.667      +0.000     +0.1    -0.744
   scan_in[0] hold_rising rise_constraint late     fast_1p32V_m40C   shift    0.811    0.801      +0.010     +1.2     0.722
   scan_in[0] hold_rising fall_constraint late     fast_1p32V_m40C   shift    0.871    0.861      +0.010     +1.1     0.784
   scan_en setup_rising rise_constraint late       fast_1p32V_m40C   shift    2.201    2.202      -0.001     -0.0     1.991
   scan_en setup_rising fall_constraint late       fast_1p32V_m40C   shift    1.973    1.972      +0.001     +0.1     1.774
   ==============================================  ================  =====  =======  =======  ==========  ========  =======

Every delay arc lies within 1% of flat timing (at most 27 ps, on hrdata[0]
at slow), and every setup or hold figure within 10 ps. The 15 rows over 2%
are hold figures of the AFE lanes at the rising edge, between -0.023 and
-0.129 ns flat, where the view is 1 to 3 ps lower and 1 ps is already 2% or
more. The same figures at the falling edge agree to the picosecond. The
cause of these few picoseconds was not traced.

4. Other Checks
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

5. Not Checked
==============

The typical views, the hold arcs of dec_ready and hwdata, and ports other
than those in the table were not compared. The LEF was not compared with
the layout's pins, and the netlist and GDS of the hand-off were not checked
beyond the SDC read-back on the netlist. The func views keep clock-to-output
arcs on scan_out and the lanes' same-edge setup arcs, which the SDC
excludes, because the timing model leaves out exceptions with -through or
-to.
