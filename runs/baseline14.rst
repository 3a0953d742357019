..
   ============================================================================
   baseline14.rst
   Release 1.3 layout measured as the start of release 1.4
   ============================================================================

============================================
Release 1.3 Layout: Baseline for Release 1.4
============================================

The release 1.4 change is made on the routed release 1.3 layout, rebuilt
by ``make gds`` with a ``final.def`` byte for byte that of run full8's
export. Two points of the release 1.3 record were left open and are
measured here on that layout: why the setup slack into deinterleave_ram0
fell, and the clk_core tree on global routes. Timing is at the slow corner
(1.08 V, 125 C) with the functional constraints, and at the fast corner
where stated.

1. Memory Input Setup of deinterleave_ram0
===========================================

1.1 Layouts and Parasitics
--------------------------

The release 1.3 side is run full8's export with sign-off's extracted
parasitics. The release 1.2 layout was no longer on disk, so it was built
again from commit f0a385a by ``make gds THREADS=4`` in a build folder of
its own.
Placement came out byte for byte that of release 1.3, and the final layout
holds 95,541 cells at 61.75% utilization, as run full7 did. It was
extracted with sign-off's rule file and cut resistances. The same
extraction of run full8's export gives sign-off's SPEF of that run at both
corners, identical but for the date line. On this layout the project's
clock measurement (``scripts/clock_measure.tcl``) reproduces every figure
of r12_ext_slow and r12_ext_fast in ``runs/clock_measure12.rst``: clk_core
2.252 to 2.827 ns (0.575 ns) at slow and 0.986 to 1.222 ns (0.236 ns) at
fast, and the memory table to the last digit, deinterleave_ram0 input setup
+2.8565 ns included. The before figures below therefore stand for the
release 1.2 layout.

Each path was timed in sessions of their own on the project's loader
(``scripts/load_corner.tcl``) and the memory views of ``build/views``. Those
sessions' scripts and cell tables were working files and are not kept in
the repository.

1.2 Worst Path of Each Pin Class
--------------------------------

The worst setup path into each input class of
``u_deinterleaver.deinterleave_ram0.sram`` is given in this table (ns).

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.2 endpoint, slack
     - Release 1.3 endpoint, slack
     - Release 1.3 startpoint
     - Change
   * - address
     - A_ADDR[3], +4.027
     - A_ADDR[3], +4.013
     - ``u_deinterleaver.pack_phase[0]``
     - -0.014
   * - data
     - A_DIN[14], +2.857
     - A_DIN[18], +1.578
     - ``u_mbist.bist_op[5]``
     - -1.279
   * - mask
     - A_BM[0], +3.227
     - A_BM[1], +3.405
     - ``u_deinterleaver.deinterleave_ram0.collar.select_q``
     - +0.178
   * - enable (MEN)
     - A_MEN, +3.047
     - A_MEN, +2.755
     - ``u_deinterleaver.read_phase[0]``
     - -0.292
   * - read (REN)
     - A_REN, +4.088
     - A_REN, +4.133
     - ``u_deinterleaver.pack_phase[0]``
     - +0.045
   * - write (WEN)
     - A_WEN, +3.787
     - A_WEN, +3.854
     - ``u_deinterleaver.pack_phase[0]``
     - +0.067

The data class carries the loss of the record, and the enable class lost
0.292 ns (section 1.3). The worst data path starts at the operation
register of the memory test sequencer and reaches the data pin through 17
cells, most of them in the deinterleaver's logic, over about 3.3 mm of
routed wire. The cells that make the loss are given below.

1.3 Cause
---------

The same path, ``u_mbist.bist_op[5]`` to ``A_DIN[18]``, was timed on both
layouts. It lost 1.415 ns, from +2.993 to +1.578 ns. Its launch clock came
0.259 ns earlier in release 1.3 and its capture clock stayed within 7 ps,
so the whole loss lies in the data path, which grew from 5.193 to 6.888 ns.

Most of the loss was made by the clock stage. Its setup repair runs on
placement estimates and recovers area on paths that meet. The stage changed
three places on this path, and the clock stage's database reads the path at
+2.261 ns on its estimates against +3.175 ns in release 1.2, 0.914 ns of
the loss.

- ``rebuffer4428``, which drives the broadcast bit toward the
  deinterleaver (1,167 um routed in release 1.2), was sized down from
  sg13g2_buf_8 to sg13g2_buf_1, and the setup repair split its net with
  ``load_slew23251`` (sg13g2_buf_4), now 522 and 849 um routed. That
  stretch went from 0.732 to 1.808 ns.
- The gate ahead of ``u_deinterleaver._06385_`` (``remap19782``) was
  rebuilt as ``remap23003``, a sg13g2_nand2_1 as before, now driven by a
  slower edge.
- The last gate and its two inverters (``u_deinterleaver._06505_``,
  ``rebuffer8603``, ``rebuffer8604``) were rebuilt as one sg13g2_nand2_1,
  ``remap23123``, which alone drives the 245 um net to ``load_slew18502``.

The other 0.501 ns arises after the clock stage, mostly from the drivers
that it chose. From the clock stage's estimate to sign-off's extraction the
path loses 0.683 ns in release 1.3, against 0.182 ns in release 1.2, and
the route stage's hold buffer below is 0.154 ns of it. Most of the rest is
wire that placement estimates miss: on the final release 1.3 layout alone
the path reads +2.201 ns on estimates and +1.578 ns extracted, because a
weak driver on a long wire is read too fast from placement, where release
1.2's sg13g2_buf_8 was not.

Release 1.2's setup repair in the clock stage had tried a logic rebuild too
and taken it back, while release 1.3's kept its rebuild and sized down more
cells (358 against 253). Placement is the same in both builds, so the
repairs differ only through what the release 1.3 clock stage builds before
them: the late-side trims and the tap balance by each tap's latest sink,
which move the clock arrivals that the repair works on.

Hold repair had little part in it. The one hold buffer on the path,
``hold24644`` (sg13g2_buf_1, 0.154 ns), was added by the route stage's
repair on global routes, with the same 0.1 ns margin at memory inputs as in
release 1.2. The ECO stage added no cell to the path, and its hold repair
on the per-corner extraction moved the path by 3 ps: the trim stage's
layout, extracted in the same way, reads +1.581 ns. Its only cell on any
worst path of this memory is ``hold25385`` on the address path, whose worst
slack it lowered from +4.061 to +4.013 ns (release 1.2: +4.027 ns).

The path is divided in this table (ns). Each segment ends at a pin that
both layouts share.

.. list-table::
   :header-rows: 1

   * - Segment
     - Release 1.2
     - Release 1.3
     - Change
   * - Launch clock at ``u_mbist.bist_op[5]``
     - 2.723
     - 2.464
     - -0.259
   * - Register, ``load_slew15406``, ``u_viterbi._06672_``, ``_1090_``
     - 0.759
     - 0.710
     - -0.049
   * - ``rebuffer4428``, ``load_slew23251`` (1.3 only), ``rebuffer4427``
     - 0.732
     - 1.808
     - +1.076
   * - ``remap19782`` or ``remap23003``, ``u_deinterleaver._06385_``
     - 0.702
     - 0.787
     - +0.085
   * - Seven deinterleaver cells, ``_06386_`` to ``rebuffer19547``
     - 2.276
     - 2.484
     - +0.208
   * - Last gate to the pin: ``_06505_``, ``rebuffer8603``, ``rebuffer8604``,
       ``load_slew18502`` (1.2); ``remap23123``, ``load_slew18502``,
       ``hold24644`` (1.3)
     - 0.724
     - 1.099
     - +0.375
   * - Data arrival
     - 7.916
     - 9.352
     - +1.436
   * - Required time (capture clock, uncertainty, setup)
     - 10.909
     - 10.930
     - +0.021
   * - Slack
     - +2.993
     - +1.578
     - -1.415

The seven shared deinterleaver cells are slower because their nets carry
more load and slower edges after the rebuild (``rebuffer19547`` now drives
eight loads, 0.047 pF, against seven and 0.034 pF).

The cells that make the loss are listed in this table, with the stage that
added or changed each (from the stage DEF files of each build).

.. list-table::
   :header-rows: 1

   * - Cell
     - Release 1.2
     - Release 1.3
     - Changed by
     - Delay 1.2 (ns)
     - Delay 1.3 (ns)
   * - ``rebuffer4428``
     - sg13g2_buf_8, 0.188 pF
     - sg13g2_buf_1, 0.108 pF
     - clock stage, sized down
     - 0.220
     - 0.605
   * - ``load_slew23251``
     - none
     - sg13g2_buf_4, 0.188 pF
     - clock stage, setup repair
     - none
     - 0.584
   * - ``rebuffer4427``
     - sg13g2_buf_2, 0.106 pF
     - sg13g2_buf_2, 0.138 pF
     - its input edge and load
     - 0.427
     - 0.532
   * - ``remap19782``, then ``remap23003``
     - sg13g2_nand2_1
     - sg13g2_nand2_1
     - clock stage, logic rebuilt
     - 0.420
     - 0.483
   * - ``u_deinterleaver._06505_``, ``rebuffer8603``, ``rebuffer8604``, then
       ``remap23123``
     - three cells, 0.050 pF on the last
     - sg13g2_nand2_1, 0.056 pF
     - clock stage, logic rebuilt
     - 0.451
     - 0.604
   * - ``load_slew18502``
     - sg13g2_buf_2
     - sg13g2_buf_2
     - its input edge
     - 0.260
     - 0.328
   * - ``hold24644``
     - not on the path
     - sg13g2_buf_1
     - route stage, hold repair
     - none
     - 0.154

The slack of the same path in each model is given in this table (ns).

.. list-table::
   :header-rows: 1

   * - Model
     - Release 1.2
     - Release 1.3
   * - Clock stage database, placement estimates
     - +3.175
     - +2.261
   * - Final layout, placement estimates
     - not run
     - +2.201
   * - Trim stage layout, extracted as sign-off extracts
     - no trim stage
     - +1.581
   * - Final layout, sign-off's extraction
     - +2.993
     - +1.578

These lines of the release 1.3 report show the three changed stretches.

::

   Startpoint: u_mbist.bist_op[5]$_DFFE_PN0P_
   Endpoint: u_deinterleaver.deinterleave_ram0.sram
   Fanout      Cap     Slew    Delay     Time   Description
        1    0.108    0.683    0.605    3.780 ^ rebuffer4428/X (sg13g2_buf_1)
        2    0.188    0.315    0.584    4.390 ^ load_slew23251/X (sg13g2_buf_4)
        5    0.138    0.443    0.532    4.982 ^ rebuffer4427/X (sg13g2_buf_2)
        2    0.032    0.368    0.483    5.491 v remap23003/Y (sg13g2_nand2_1)
        1    0.056    0.544    0.604    8.861 v remap23123/Y (sg13g2_nand2_1)
        1    0.010    0.063    0.154    9.351 v hold24644/X (sg13g2_buf_1)
                                        9.352   data arrival time
                                        1.578   slack (MET)

The same stretches in release 1.2 read as follows.

::

        2    0.188    0.154    0.220    3.703 ^ rebuffer4428/X (sg13g2_buf_8)
        5    0.106    0.344    0.427    4.214 ^ rebuffer4427/X (sg13g2_buf_2)
        2    0.029    0.321    0.420    4.650 v remap19782/Y (sg13g2_nand2_1)
        1    0.004    0.092    0.136    7.331 v u_deinterleaver._06505_/Y (sg13g2_nand2_1)
        1    0.050    0.260    0.240    7.646 v rebuffer8604/Y (sg13g2_inv_1)
        1    0.025    0.088    0.260    7.913 v load_slew18502/X (sg13g2_buf_2)
                                        7.916   data arrival time
                                        2.993   slack (MET)

The enable class lost 0.292 ns for a like reason, a weak driver on a long
net: ``rebuffer9309``, which drives 421 um toward A_MEN, stayed
sg13g2_inv_1 where release 1.2's route stage had grown it to sg13g2_inv_2
(0.337 against 0.215 ns).

The margin left is large, +1.578 ns against the period of 8.333 ns, and no
fix is proposed here. Note that the release 1.4 idle operation travels on
this broadcast, so the path is worth timing again on the ECO layout.

1.4 Not Checked
---------------

The sub-step of the clock stage's repair that sized ``rebuffer4428`` down
was not isolated: the stage writes one database, and its setup repair
reports 546 cells resized (358 down), 107 buffers and 165 cones of logic
rebuilt, against 302 resized (253 down) and the rebuild taken back in
release 1.2. The rebuilt release 1.2 layout matches run full7 in every
figure compared (cells, utilization, clock and memory tables) but was not
compared with run full7's DEF, which is no longer on disk. The fast corner
was not timed for setup.

2. clk_core on Global Routes
============================

2.1 Method
----------

The global-route model of the release 1.2 record (r12_grt_slow in
``runs/clock_measure12.rst``) is a session of ``scripts/clock_measure.tcl``
with ``REPORT_GLOBAL_ROUTE=1`` on sign-off's export: every wire of the
layout is removed, the nets are routed again globally with the route
stage's layers and adjustments, and the parasitics are estimated from those
routes. It was run here on run full8's export at both corners, with 4
threads, in two ways: as the project's checks run, in OpenROAD (59 minutes
a corner), and in the router (under half a minute a corner). The release
1.3 attempt in OpenROAD had been stopped after 55 minutes. The router's
global route is not the same at both corners (2,354 and 2,312 gcell edges
over their adjusted capacity), so it follows the corner's timing.

To learn which of the two gives the release 1.2 record's model, both were
also run on the release 1.2 layout built again (section 1.1). The router
read it both as the flow writes it and after a read and write through
OpenROAD, which turns the release 1.3 DEF into run full8's export line for
line, with the same figures. Neither reproduces r12_grt_slow exactly. The
router comes within 3 ps at the earliest sink and 19 ps at the latest, and
gives the recorded mean (2.548 ns) and earliest tap output (1.555 ns), the
same at 1, 2 and 4 threads. OpenROAD reads the same layout 0.27 ns later at
the earliest sink and 0.46 ns later at the latest. The router's figures are
therefore taken as the global-route model below, and OpenROAD's are kept
beside them with the reason they differ.

This table sets the release 1.2 record against the two sessions on the
release 1.2 layout (slow corner, ns).

.. list-table::
   :header-rows: 1

   * - Model, release 1.2 layout
     - Earliest
     - Latest
     - Skew
     - Mean
     - Tap outputs
   * - Record (r12_grt_slow)
     - 2.223
     - 2.722
     - 0.499
     - 2.548
     - 1.555 to 1.679
   * - The router, this session
     - 2.220
     - 2.741
     - 0.521
     - 2.548
     - 1.555 to 1.675
   * - OpenROAD, this session
     - 2.491
     - 3.185
     - 0.694
     - 2.961
     - 1.880 to 1.936

2.2 Results
-----------

The clk_core insertion and skew of release 1.3 in each model are given in
this table (ns, late arrivals with the 5% derate at every register and
memory clock pin, 10,954 sinks). The extracted figures are those of the
clock report on run full8, and the placement and clock-stage figures those
of the release 1.3 record.

.. list-table::
   :header-rows: 1

   * - Model
     - Slow, earliest to latest
     - Slow skew
     - Fast, earliest to latest
     - Fast skew
   * - Extracted, sign-off's parasitics (run full8)
     - 2.229 to 2.654
     - 0.425
     - 0.962 to 1.162
     - 0.200
   * - Global routes, the router (r13_grt)
     - 2.221 to 2.635
     - 0.414
     - 0.950 to 1.152
     - 0.202
   * - Global routes, OpenROAD (r13_grto)
     - 2.457 to 3.325
     - 0.868
     - 1.137 to 1.600
     - 0.463
   * - Final layout, placement estimates (r13_plc)
     - 2.334 to 2.805
     - 0.470
     - not run
     - not run
   * - Clock stage database, placement estimates (r13_cts)
     - 2.498 to 2.969
     - 0.470
     - 1.248 to 1.531
     - 0.282

On the router's global routes the tree reads within 19 ps of the extraction
at both ends and at both corners, earlier by 8 ps at slow and 12 ps at fast
on the earliest sink, the memory clock pins (deinterleave_ram2 at slow,
channel_ram1 at fast). Tap outputs lie within -0.043 to +0.014 ns of the
extracted ones (1.580 to 1.682 ns, against 1.594 to 1.688 ns), and sinks
within -0.099 to +0.037 ns. The global-route model thus reads the release
1.3 tree about as well as the extraction does, while placement estimates
read its earliest and latest sinks 0.105 and 0.151 ns late. In the release
1.2 record the global-route model read 0.076 ns less skew than the
extraction (0.499 against 0.575 ns, and the router now reads 0.521 ns on
that layout). On release 1.3 it reads 0.011 ns less.

OpenROAD's model is late from the root of the tree, as a session that
repeated its global route and reported the trunk nets showed. Its global
router dropped the double-width rule of the root net ``ctrunk_root_clock`` to relieve congestion and
routed it 2,074 um long on Metal1 to Metal3, where the layout routes it in
734 um. The root buffer then drives 0.273 pF instead of 0.116 pF, the wire
to the band B1 branch takes 0.206 ns against 0.015 ns extracted, and the
first buffer of that branch 0.249 ns against 0.134 ns. Every band B1 tap
output comes 0.48 to 0.51 ns late and every band B2 tap output 0.16 to 0.20
ns late. The release 1.2 session dropped the rule on the same net and read
its tap outputs late as well (1.880 to 1.936 ns, against 1.632 to 1.704 ns
extracted). That model measures the global router's detour of one net, not
the tree, and is not used.

These lines of the diagnostic session give the root net.

::

   tool net total_wl #pins #vias Metal1_wl Metal2_wl Metal3_wl Metal4_wl Metal5_wl TopMetal1_wl TopMetal2_wl
   grt: ctrunk_root_clock 2073.6 3 66 331.2 964.8 777.6 0 0 0 0
   Net ctrunk_root_clock
    Wire capacitance: 0.2404
    Total capacitance: 0.2716-0.2729
     2    0.273    0.070    0.159    8.765 ^ ctrunk_root/X (sg13g2_buf_16)
                   0.440    0.206    8.971 ^ ctrunk_b1__1/A (sg13g2_buf_16)
     1    0.090    0.072    0.249    9.219 ^ ctrunk_b1__1/X (sg13g2_buf_16)

These lines come from the router's session at slow and from the tables
of both corners.

::

   corner:      slow_1p08V_125C
   layout:      build/signoff/full8/layout/final.def
   constraints: constraints/plrx_func.sdc
   parasitics:  estimated from global routes
   measure: 10954 clk_core sinks written
   * r13_grt_slow: earliest ``u_deinterleaver.deinterleave_ram2.sram/A_CLK``,
     latest ``u_registers.cfg_start_offset[20]$_DFFE_PN0P_/CLK``
   * r13_grt_fast: earliest ``u_equalizer.channel_ram1.sram/A_CLK``,
     latest ``u_deinterleaver.deinterleave_ram2.read_data[58]$_DFF_P_/CLK``

The full tables (by kind, by tap, and each model's change from the
extraction, tap by tap) were written by ``scripts/clock_measure.py`` and
are not kept.

2.3 Not Checked
---------------

The release 1.2 record's global-route figures were not reproduced exactly
by either session, and the cause of their 3 to 19 ps difference from the
router's was not found, so the record's global-route model is only
presumed to be the router's. OpenROAD's session at fast was not diagnosed
net by net; its late taps are taken to have the same cause as at slow. The
global-route model was not run on the clock stage's database, and no
congestion map of either global route was looked at.

3. Spare Flops near the Sequencer
=================================

The idle flop of release 1.4 is a spare flop that joins a scan chain
between two adjacent chain flops, and each new scan connection gains or
loses hold by the clock arrival difference of its two flops. The extracted
clk_core arrivals of run full8 (the clock measurement on sign-off's
parasitics, late arrival with the 5% derate) of the spare flops of the
clusters nearest to the sequencer are given in this table, in ns. The
sequencer's registers are centred at (1113, 920) um.

.. list-table::
   :header-rows: 1

   * - Spare flop
     - Distance (um)
     - Clock leaf
     - Slow
     - Fast
   * - ``spare_17_flop_0``
     - 181
     - ``clknet_leaf_74_ctrunk_b1_wee_1_clock``
     - 2.4965
     - 1.0700
   * - ``spare_16_flop_0``
     - 258
     - ``clknet_leaf_21_ctrunk_b1_wew_1_clock``
     - 2.6198
     - 1.1251
   * - ``spare_18_flop_0``
     - 294
     - ``clknet_leaf_24_ctrunk_b1_eww_1_clock``
     - 2.5477
     - 1.0928
   * - ``spare_29_flop_0``
     - 370
     - ``clknet_leaf_107_ctrunk_b1_wee_1_clock``
     - 2.5331
     - 1.0782

The flop that release 1.4 uses is ``spare_16_flop_0``: the Q pin of
``spare_17_flop_0`` lies under a Metal2 wire of another net, which leaves
the router no via onto it (section 10.5 of the specification). It goes
between ``u_equalizer.loop_kp[3]`` (X) and ``u_equalizer.position[5]`` (Y),
adjacent on chain 4 and on the same clock leaf. Their arrivals are given
in this table, in ns.

.. list-table::
   :header-rows: 1

   * - Flop
     - Slow
     - Fast
   * - X, ``u_equalizer.loop_kp[3]``
     - 2.6191
     - 1.1245
   * - Spare flop, ``spare_16_flop_0``
     - 2.6198
     - 1.1251
   * - Y, ``u_equalizer.position[5]``
     - 2.6198
     - 1.1251

The spare flop is clocked 0.6 to 0.7 ps after X and with Y, so the
connection from X loses under a picosecond of hold and the one to Y none.
Near ``spare_17_flop_0`` the same leaf also holds adjacent chain flops
(``u_mbist.bist_select[1]`` at 2.4966 and ``u_registers.int_status[13]`` at
2.4965 ns, slow), which were the first choice before its Q pin was found
covered.

