..
   ============================================================================
   release1_4.rst
   Release 1.4 metal-only change, runs e1 to e8, full9, full10 and release1.4
   ============================================================================

================================================================
Release 1.4 Metal-Only Change and Runs full10, release1.4
================================================================

Release 1.4 adds the idle operation to the memory test (specification,
sections 10.2 and 10.5), so that a MEN stuck at 1 between a
deinterleave_ram's collar and its macro fails the test. It is a metal-only
change on the routed release 1.3 layout: the release 1.3 sources stay as
they are, and ``make gds`` still builds the release 1.3 database, byte
for byte that of run full8 (``final.def`` md5
5daa695e11edb21ab1d2c31affc152bf). The RTL and bench change is the patch
``eco/rtl.patch`` and ``eco/bench.patch``, which make applies to a copy
under ``build/eco/src``. The ECO script (``eco/spares.tcl``,
``eco/route.tcl``, ``scripts/def_splice.py``, ``eco/finish.tcl``) connects
twelve spare gates and one spare flop on the routed database and routes
only the nets whose pins changed. Its sign-off configuration is
``signoff/plrx_eco.toml``, with the same limits, a frozen table and its
own goals; ``signoff/plrx.toml`` keeps signing off the release 1.3
database. The release 1.3 layout was measured first
(``runs/baseline14.rst``).

The ECO layout was built from a clean build folder by::

   make gds THREADS=8
   make eco_gds THREADS=8

and signed off by run full10 and the release run release1.4 (release
commit 1780098)::

   make signoff SIGNOFF_OUT=build/signoff/full10 SIGNOFF_ARGS=--record THREADS=11
   make signoff SIGNOFF_OUT=build/signoff/release1.4 SIGNOFF_ARGS=--release THREADS=11

and the release 1.3 database on the same build folder by
``make signoff_plrx``.

1. Targets of Release 1.4
=========================

Every figure of the release 1.4 targets (specification, section 10.5) and
of the release 1.3 targets is set beside release 1.3's in this table.
Release 1.3's figures are those of run full8 and the project's checks on
its export; release 1.4's are those of run full10 and the project's checks
on its export (``make eco_checks``), unless the row names another run.

.. list-table::
   :header-rows: 1
   :widths: 24 22 26 14 14

   * - Figure
     - Release 1.3 (full8)
     - Release 1.4 (full10)
     - Target
     - Result
   * - MEN stuck at 1 on each deinterleave_ram
     - not detected (listed miss of the unit bench)
     - detected: sign-off's fault ``men_stuck_deinterleave_ram`` fails
       test=mbist with MBIST_STATUS 0x00800001 and MBIST_DIAG 0x87010000
       (deinterleave_ram1, element 1, address 0); the unit bench cases of
       deinterleave_ram0, 1 and 2 fail with fail bit 6, 7 and 8, element
       1, address 0 (``make eco_mbist_unit``: 44 of 44, no listed miss)
     - detected, with the port, element 1 and address 0
     - met
   * - Memory test length, MBIST_CYCLES
     - 24,580 and 12,292 cycles
     - 24,581 and 12,293 cycles (bench test=mbist; unit bench cases clean
       and clean_without_fft)
     - 24,581 and 12,293
     - met
   * - Cells added, removed, moved or resized, fill included
     - not applicable
     - 0, 0, 0, 0 (frozen placement and clock_tree 0 changes; goals
       cells_added, cells_removed, cells_moved, cells_resized at most 0)
     - none
     - met
   * - Layers changed
     - not applicable
     - Metal1 to Metal5 and their vias; TopVia1 and TopMetal1 0 changes
       (frozen), TopMetal1 and TopMetal2 wire length 0
     - Metal1 to Metal5 and vias only
     - met
   * - clk_core arrival at every sink
     - release 1.3
     - 10,954 sinks within -1.2 to +1.3 ps at slow and -0.4 to +0.5 ps at
       fast (``make eco_compare``)
     - within 2 ps
     - met
   * - AFE lanes, both corners
     - +0.069 to +0.120 ns (slow), -0.028 to +0.007 ns (fast)
     - the same: every lane and edge +0 ps (``make eco_compare``)
     - each within 2 ps
     - met
   * - Nets routed again
     - not applicable
     - 36, the nets whose pins changed (sign-off's nets_rerouted 36;
       section 3.3)
     - only those
     - met
   * - Scan
     - 8 chains, 11,690 flops, 1,462 pulses
     - 8 chains, 11,691 flops, chain 4 1,462 flops, 1,462 pulses; every
       chain shifted, no bit wrong
     - the idle flop on a chain
     - met
   * - Hold of the new scan connections, fast
     - not applicable
     - +0.285 ns (X to the idle flop) and +0.270 ns (idle flop to Y), in
       shift and in capture (``make scan_hold``)
     - at least +0.030 ns
     - met
   * - Equivalence
     - not applicable
     - ECO netlist against the synthesized patched RTL: 76 of 76 outputs
       and 11,691 of 11,691 registers proved (equiv); patched RTL: rtl
       check passes, 428 of 37,969 compare points on 20,000 random cycles
     - proven; rtl check as for 1.3
     - met
   * - clk_core skew, slow and fast
     - 0.425 ns, 0.200 ns
     - 0.425 ns, 0.200 ns
     - at most 0.45 and 0.25 ns
     - met
   * - clk_core insertion, slow
     - 2.229 to 2.654 ns
     - 2.229 to 2.654 ns
     - latest at most 2.70 ns
     - met
   * - Sign-off hold, func, shift and capture, fast
     - +0.093 ns
     - +0.093 ns
     - at least +0.030 ns
     - met
   * - Setup, func, slow
     - +0.448 ns
     - +0.448 ns
     - at least +0.40 ns
     - met
   * - Test-mode arrivals against the clk_core mean
     - afe_clk -0.181 and -0.050 ns, hclk +0.148 and +0.067 ns (slow,
       fast)
     - the same
     - afe_clk -0.25 to 0, hclk within 0.25 ns
     - met
   * - Power, workload, typical
     - 81.99 mW
     - 81.99 mW
     - at most 82.6 mW
     - met
   * - Worst slew, slow
     - 0.748 ns
     - 0.877 ns, at ``spare_16_nor2_1/B`` (the copy of next element[0])
     - at most 1.0 ns
     - met
   * - IR drop, VDD and VSS
     - 0.033%, 0.038%
     - 0.033%, 0.038%
     - at most 3%
     - met
   * - Utilization, start and final
     - 56.65%, 61.85% (95,950 cells)
     - 56.65%, 61.85% (95,950 cells)
     - 56% +- 1 at the start
     - met
   * - Extra DRC rules
     - clean (drc_extra13)
     - clean (drc_extra14)
     - clean
     - met

2. The Change
=============

2.1 What differs
----------------

The equivalence checker compared the release 1.3 netlist with the
synthesized patched RTL (``make eco_cones``, section 15 of the plan,
finding W1). Its list: the next states of ``u_mbist.bist_op`` bits 16
(valid), 15 (write) and 3 (data[0]) differ, ``u_mbist.element[0]`` is
undecided, and the new register ``u_mbist.idle`` has no partner. No output
and no other register differs. Its verdict is INCONCLUSIVE (exit 2), as it
must be for a netlist that lacks a register; the list is what the change
is built from. The ECO netlist is then held to the synthesized patched RTL
by sign-off's equiv check, and the patched RTL to itself by its rtl check.

2.2 Spare cells used
--------------------

The ECO script finds the spares by query: the spare flop of the cluster
nearest the sequencer whose needed pins lie under no Metal2 wire and whose
clock leaf holds two adjacent flops of one chain, then each gate from the
nearest cluster that holds a free spare of its type with clear pins,
spares beside unused spares last. The cells used are these
(``build/eco/layout/used_spares.txt``).

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - Spare
     - Cell
     - Function
   * - spare_16_flop_0
     - sg13g2_sdfrbpq_1
     - ``u_mbist.idle``, on chain 4 between ``u_equalizer.loop_kp[3]`` (X)
       and ``u_equalizer.position[5]`` (Y), all three on leaf
       ``clknet_leaf_21_ctrunk_b1_wew_1``; SCE from leaf net20911, RESET_B
       from leaf net17499
   * - spare_16_nor2_1
     - sg13g2_nor2_1
     - A copy of next element[0] (the sequencer's own NOR of launch and
       step), so that the original keeps its seven loads
   * - spare_16_nor2_0, spare_16_nand2_0, spare_16_nand2_1,
       spare_16_nor2_2, spare_16_o21ai_1, spare_16_inv_0
     - NOR, NAND, OAI, inverter
     - Idle start: valid, port A, element 0 and its last address
   * - spare_16_a21o_0
     - sg13g2_a21o_1
     - Next element[0]: the copy, or launch during the idle cycle
   * - spare_16_a21o_1
     - sg13g2_a21o_1
     - Next data[0] (bist_op[3]): idle start, or its old value
   * - spare_17_nand2_0, spare_17_a21o_0
     - sg13g2_nand2_1, sg13g2_a21o_1
     - Next write (bist_op[15]): idle start, or the old value unless the
       idle cycle resumes
   * - spare_16_mux2_0
     - sg13g2_mux2_1
     - Next valid (bist_op[16]): 0 at idle start, else its old value

36 nets changed pins and were routed again; the list is in section 3.3.

2.3 Routing
-----------

``eco/route.tcl`` routes the changed nets in a scratch session read from
the edited DEF, in which every other net is held as special wiring and
every clock wire on Metal2 to Metal5 is kept two tracks clear by
obstructions, with crossings over clock wires of up to 150 um barred on
the layers above and below, cut back around the changed nets' pins.
``scripts/def_splice.py`` takes only the changed nets' wires into the
edited DEF, and ``eco/finish.tcl`` writes the database, netlist and used
spare list. The router ended with no violation on a changed net; the
violations that it counts between held wires and the session's own
obstructions do not exist in the layout, whose DRC sign-off judges.

3. Deciding Runs
================

Each ECO layout was judged by sign-off's frozen, slack, electrical and
clocks checks (``signoff run signoff/plrx_eco.toml --only
frozen,slack,electrical,clocks``), and from run e3 on by the clock
measurement of every clk_core sink against release 1.3
(``scripts/clock_measure.tcl`` and ``scripts/arrival_compare.py``), before
any whole run. Layouts x7 and x8 were judged on the flow's extraction,
which equals sign-off's on the release 1.3 layout, without a sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Run
     - Layout
     - Result
   * - e1
     - First ECO layout (commit 8fe6fb3), gates in clusters 16 and 17
     - FAIL on frozen: the table listed Metal1 to Metal5 and their vias
       as the layers that may change, and sign-off reads the listed
       layers as the ones held. The table now names TopVia1 and
       TopMetal1 (commit 154dd55)
   * - e2
     - The same change, frozen table fixed
     - Frozen 9 of 9. FAIL on slack and electrical: the gates alternated
       between clusters 16 and 17, so the decode crossed 210 um five
       times (setup -0.126 ns, element[0] to bist_op[3]); next
       element[0] gained two far loads (slew 1.376 ns against 1.0); the
       reset leaf of the chain neighbour reached nine loads. Decided
       commit 314fb21
   * - e3
     - Decode in one cluster with its own copy of next element[0]
     - PASS on frozen, slack, electrical and clocks: setup +0.448 ns,
       hold +0.093 ns, 37 nets routed again. The clock measurement moved
       648 clk_core sinks by more than 2 ps, up to +7.4 ps at slow: new
       wires ran beside clock wires and added their coupling
   * - e4
     - Stopped: the layout was rebuilt while it ran
     - none
   * - e5, e6
     - Clock wires kept one track clear of the new routes
     - PASS on the sign-off checks; 77 sinks of the ``clknet_2_1_0``
       subtree moved by up to +2.5 ps at slow, from wires beside and
       across ``clknet_2_1_0`` and leaf 21
   * - x7
     - Two tracks clear and crossings barred
     - Sinks moved by up to -4.6 ps: the scan-enable leaf net20909,
       routed again, had run beside ``clknet_4_8__f`` and its coupling
       left with it
   * - x8
     - Reset and scan-enable leaves of least added span that run beside
       no clock wire (commit 378dea3)
     - Every sink within -1.2 to +0.6 ps at slow and -0.4 to +0.2 ps at
       fast
   * - full9
     - The same layout, whole run with ``--record``
     - Stopped after its electrical check failed: with the clock wires
       kept clear, the nets ``_0020_`` and ``_0347_`` from the sequencer
       detoured round the clk_core spine to the decode in cluster 17
       (slew 1.218 and 1.133 ns against 1.0)
   * - e7
     - Decode in cluster 16, west of the sequencer
     - Slew 1.004 ns on ``_0369_``, the sequencer's NAND of next data[0],
       on its way to the data[0] gate in cluster 17
   * - e8
     - The data[0] gate in cluster 16 too (commit 28a4353)
     - PASS on frozen (9 of 9), slack and electrical: setup +0.448 ns,
       hold +0.093 ns. Every sink within -1.2 to +1.3 ps at slow and
       -0.4 to +0.5 ps at fast
   * - full10
     - The e8 change built from a clean build folder, whole run with
       ``--record``
     - Section 4
   * - release1.4
     - The same layout at the release commit, ``--release``
     - Section 5

3.1 Run Commands
----------------

Each deciding run was started as::

   signoff run signoff/plrx_eco.toml --only frozen,slack,electrical,clocks --out build/signoff/eN -j 8

The clock measurement ran ``scripts/clock_measure.tcl`` at each corner on
the release 1.3 layout with its own extraction and on the ECO layout with
the run's extraction, and ``scripts/arrival_compare.py`` compared them;
``make eco_compare`` now does both.

3.2 Run full10's project checks
-------------------------------

In run full10, ``make eco_checks`` passed the patched sources to the
four-state check by overriding the list of RTL files, and the arrival
comparison, which needs the release 1.3 layout's extraction, then rebuilt
the release 1.3 database from the patched sources before it measured. Its
arrival figures compared the wrong layout and are discarded; the other
checks of that step had run before the rebuild and stand. The four-state
check now takes its sources from a variable of its own, the release 1.3
database was rebuilt to its release 1.3 content (``final.def`` md5
5daa695e11edb21ab1d2c31affc152bf), and ``make eco_compare`` ran again on
run full10's export (commit 6b9acec). Sign-off itself had ended before and
read the right layouts.

3.3 Nets Routed Again
---------------------

These 36 nets changed pins and were routed again; every other net kept its
wiring. Ten are the tie nets of the used spares' inputs, which lost those
pins.

::

   _0373_                  eco_data0_next          eco_element0_ending
   eco_element0_next       eco_element0_next_copy  eco_element23_set
   eco_element_not_ending  eco_idle                eco_idle_start
   eco_idle_start_n        eco_port_a_valid        eco_resume_n
   eco_valid_next          eco_write_next          net17499
   net20911                net4517                 spare_16_tie_high_0_net
   spare_16_tie_low_0_net  spare_16_tie_low_1_net  spare_16_tie_low_2_net
   spare_16_tie_low_3_net  spare_16_tie_low_4_net  spare_16_tie_low_5_net
   spare_17_tie_low_0_net  spare_17_tie_low_2_net  u_equalizer.loop_kp[3]
   u_mbist._0014_          u_mbist._0015_          u_mbist._0020_
   u_mbist._0121_          u_mbist._0347_          u_mbist._0350_
   u_mbist._0351_          u_mbist._0364_          u_mbist._0369_

net17499 is the reset leaf and net20911 the scan-enable leaf that gained
the idle flop; ``u_equalizer.loop_kp[3]`` is X's output, which now feeds
the idle flop's scan input. Their recovery, removal and capture timing is
in sign-off's slack check of run full10 (section 4).

4. Run full10
=============

The ECO layout was built from a clean build folder at commit 0fe5db1
(``make gds THREADS=8``, then ``make eco_gds THREADS=8``; ECO ``final.def``
md5 181c8f272319a74133685fe5ccca375f) and signed off by run full10 with
``--record``. It ended in SIGNOFF PASS with 32 checks passed, in about 35
minutes, beside the extra-rules DRC run drc_extra14. Its last lines were
these.

::

   PASS  frozen       9 of 9 items passed, 368 s
   PASS  power        5 of 5 items passed, 892 s
   PASS  routing      6 of 6 items passed, 1072 s
   PASS  drc          3 of 3 items passed, 1116 s
   PASS  macros       19 of 19 items passed, 1230 s
   PASS  lvs          13 of 13 items passed, 1260 s
   PASS  ir           2 of 2 items passed, 1329 s
   PASS  gatesim      24 of 24 items passed, 1356 s
   PASS  mutants      2 of 2 items passed, 1523 s
   PASS  rtl          7 of 7 items passed, 1727 s
           note: not a full proof: 428 of 37969 compare points rest on 20000 random cycles (...)
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       6 of 6 items passed, 251 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_eq_tones_per_cycle=1 synth_cells=70118 die_area_um2=4.4919e+06 core_area_um2=4.3994e+06
            cell_area_um2=1.5131e+06 wire_length_um=6.8846e+06 power_mw=81.994 period_ns=8.333
            setup_slack_ns=0.44761 hold_slack_ns=0.092856 timed_endpoints=87215 ...
   SIGNOFF PASS plrx_eco: 32 passed; not applicable: levels, record

Its frozen check against the release 1.3 database found 0 changes in
ports, pins, pin order, outline, placement, base layers, clock tree,
TopVia1 and TopMetal1, and its figures give 0 cells added, removed,
resized and moved and 36 nets rerouted. Its equiv check proved the ECO
netlist equal to the synthesized patched RTL (76 of 76 outputs, 11,691 of
11,691 registers, their clocks and resets, 2,724 memory inputs). The
faults check caught all six planted faults, the new MEN stuck at 1 on
deinterleave_ram1 among them. Sign-off's slack items by mode and corner
are those of run full8 to the picosecond: setup +0.448 ns (func, slow),
hold +0.297, +0.170 and +0.093 ns at slow, typical and fast in every mode,
capture setup +1.812 ns. The worst slew is 0.877 ns at slow, on the B
input of ``spare_16_nor2_1``, the copy of next element[0]; port skew
0.218 ns (capture, slow); IR drop 0.033% (VDD) and 0.038% (VSS); power
81.99 mW. Synthesis of the patched RTL gives 70,118 cells, 37 more than
release 1.3's netlist; the layout keeps release 1.3's 95,950 cells.

The mutants check drew from the patched RTL and caught 27 of 30 over all
modules and 18 of 20 in control logic. Its five survivors, 0, 1 and 4 over
all modules and 94 and 105 in control logic, are among the six that
release 1.3 lists (bench notes, section 6.3); control mutant 91, the sixth,
was proved equivalent in this draw. None lies in the memory test.

The project's own checks then ran on the run's export and extraction
(``make eco_checks``) and printed these lines; the arrival comparison is
that of the run again after the fix of section 3.2.

::

   lanes: 0 failures at slow_1p08V_125C
   lanes: 0 failures at fast_1p32V_m40C
   clocks: 0 failures at slow_1p08V_125C
   clocks: 0 failures at fast_1p32V_m40C
   PASS arrival:hclk +0.148 ns from the clk_core mean (target -0.25 to +0.25)
   PASS arrival:afe_clk -0.181 ns from the clk_core mean (target -0.25 to +0.00)
   PASS arrival:hclk +0.067 ns from the clk_core mean (target -0.25 to +0.25)
   PASS arrival:afe_clk -0.050 ns from the clk_core mean (target -0.25 to +0.00)
   PASS utilization:start 56.65% against 56% +- 1
   utilization: final 61.85% of build/signoff/full10/layout/final.def (95950 cells 1513126 um2, ...)
   xcheck: PASS, no control output unknown in 200 core cycles after reset
   scan: 13 used spare cells read from build/eco/layout/used_spares.txt
   scan: chain 4 holds 1462 flops (0 on the falling edge) and 0 lockup latches, shifts in 1462 cycles, not inverting
   scan: 47 spare flops off the chains (spare_*): spare flop, kept off the chains for a later metal-only change
   scan: 11691 flops in 8 chains
   scan: PASS, 8 chains shifted 1526 bits each
   PASS hold:shift:fast_1p32V_m40C:spare_16_flop_0/SCD 0.285 ns from u_equalizer.loop_kp[3]$_DFFE_PN0P_/Q, at least 0.030
   PASS hold:shift:fast_1p32V_m40C:u_equalizer.position\[5\]$_DFFE_PN0P_/SCD 0.270 ns from spare_16_flop_0/Q, at least 0.030
   PASS hold:capture:fast_1p32V_m40C:spare_16_flop_0/SCD 0.285 ns from u_equalizer.loop_kp[3]$_DFFE_PN0P_/Q, at least 0.030
   PASS hold:capture:fast_1p32V_m40C:u_equalizer.position\[5\]$_DFFE_PN0P_/SCD 0.270 ns from spare_16_flop_0/Q, at least 0.030
   slow_1p08V_125C: arrivals: 10954 sinks, moves -1.20 to +1.30 ps, worst +1.30 ps at u_equalizer.product_ir[3]$_DFF_P_/CLK
   slow_1p08V_125C: PASS arrivals: every sink within 2.0 ps
   fast_1p32V_m40C: arrivals: 10954 sinks, moves -0.40 to +0.50 ps, worst +0.50 ps at u_equalizer.product_ir[3]$_DFF_P_/CLK
   fast_1p32V_m40C: PASS arrivals: every sink within 2.0 ps
   PASS lanes: 16 lanes and edges within 2 ps

The clock report gave clk_core 2.229 to 2.654 ns (skew 0.425 ns) at slow
and 0.962 to 1.162 ns (skew 0.200 ns) at fast, afe_clk skew 0.068 and
0.042 ns, as on run full8. The new checks were each seen to fail on a bad
input: ``make scan_hold_bad`` (hold uncertainty of 0.5 ns: -0.165 and
-0.180 ns) and ``make eco_compare_bad`` (one sink 3 ps late, one lane 5 ps
late).

The hand-off lane report and spare-cell list were written from this
export (``make handoff_lanes`` and ``make spare_list`` with the used
spares), and the timing views, LEF and SDCs in ``handoff/`` are those
that make built from the ECO layout, which sign-off's rebuilt check held
to the committed ones (13 of 13).

5. Release Run
==============

Run release1.4 read the layout, patched RTL, bench and hand-off views of
commit 1780098, the layout that run full10 signed off, rebuilt in the same
build folder (ECO ``final.def`` md5 181c8f272319a74133685fe5ccca375f,
release 1.3 ``final.def`` md5 5daa695e11edb21ab1d2c31affc152bf)::

   make signoff SIGNOFF_OUT=build/signoff/release1.4 SIGNOFF_ARGS=--release THREADS=7

It applied sign-off's release bars, accepted no open item
(``signoff/pending`` is empty), held the main figures to run full10's in
``runs/signoff.csv`` and held the committed views to the ones rebuilt from
the ECO layout. It ended in SIGNOFF PASS with 33 checks passed, in about
38 minutes, beside a CI run of a fresh clone of the same commit. These are
its verdict lines.

::

   PASS  rebuilt      13 of 13 items passed, 2 s
   PASS  lock         2 of 2 items passed, 2 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  structure    7 of 7 items passed, 53 s
   PASS  antenna      1 of 1 items passed, 183 s
   PASS  placement    3 of 3 items passed, 186 s
   PASS  grid         7 of 7 items passed, 219 s
   PASS  crossings    12 of 12 items passed, 267 s
   PASS  frozen       9 of 9 items passed, 314 s
   PASS  bench        18 of 18 items passed, 398 s
   PASS  parasitics   3 of 3 items passed, 500 s
   PASS  electrical   28 of 28 items passed, 504 s
   PASS  slack        57 of 57 items passed, 512 s
   PASS  corners      15 of 15 items passed, 512 s
   PASS  coverage     3 of 3 items passed, 587 s
   PASS  equiv        6 of 6 items passed, 639 s
   PASS  lvs          13 of 13 items passed, 946 s
   PASS  exceptions   3 of 3 items passed, 992 s
   PASS  constrained  26 of 26 items passed, 992 s
   PASS  clocks       21 of 21 items passed, 992 s
   PASS  sdc          32 of 32 items passed, 993 s
   PASS  drc          3 of 3 items passed, 1082 s
   PASS  power        5 of 5 items passed, 1101 s
   PASS  routing      6 of 6 items passed, 1172 s
   PASS  macros       19 of 19 items passed, 1210 s
   PASS  ir           2 of 2 items passed, 1334 s
   PASS  gatesim      24 of 24 items passed, 1772 s
   PASS  rtl          7 of 7 items passed, 1982 s
           note: not a full proof: 428 of 37969 compare points rest on 20000 random cycles (...)
   PASS  mutants      2 of 2 items passed, 2038 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       6 of 6 items passed, 223 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS plrx_eco: 33 passed; not applicable: levels

Its figures equal run full10's (setup +0.448 ns, hold +0.093 ns, power
81.99 mW, 36 nets rerouted, no cell added, removed, moved or resized), and
its RTL check left the same 428 of 37,969 compare points to 20,000 random
cycles. The project's own checks (``make eco_checks``) then ran on its
export and extraction and passed as on run full10: the lane, clock and
capture reports at both corners, utilization 56.65% at the start and
61.85% final (95,950 cells), the four-state check of the patched RTL, the
scan shift simulation of all eight chains (11,691 flops, chain 4 of 1,462,
1,526 bits each, none wrong), the new scan connections at +0.285 and
+0.270 ns in shift and capture at fast, every clk_core sink within -1.2
to +1.3 ps (slow) and -0.4 to +0.5 ps (fast) of release 1.3, and all 16
lanes and edges unchanged.

The CI run (``bash .ci/run`` in a fresh clone of commit 1780098 with an
empty HOME) passed its nine steps in about 12 minutes, the plrx_eco design
and bench checks and the patched unit bench among them.

6. Run plrx, Release 1.3 Database
=================================

The plrx configuration still signs off the release 1.3 database. It was
run whole on the same build folder, after run release1.4::

   make signoff_plrx THREADS=11

It ended in SIGNOFF PASS plrx with 32 checks passed (frozen and levels not
applicable), in about 33 minutes; ``runs/runs.csv`` names it plrx14. Its record check held its figures to the
plrx rows of ``runs/signoff.csv`` (run full8) and passed, 16 of 16: setup
+0.448 ns, hold +0.093 ns, power 81.99 mW, 70,081 cells after synthesis.
Its RTL check left 427 of 37,966 compare points to 20,000 random cycles, as
runs full8 and release1.3 did. The project's own checks (``make checks``)
on its export passed: lanes, clocks and capture at both corners,
utilization 56.65% and 61.85%, the four-state check, and the scan shift
simulation of 11,690 flops in 8 chains with the 48 spare flops off them.


7. Not Checked
==============

- The equivalence checker's list of changed cones (``make eco_cones``)
  ends INCONCLUSIVE, as it must for a netlist that lacks a register:
  ``u_mbist.element[0]`` is not decided (176 gates over 19 inputs and
  registers). The change covers it, and sign-off's equiv check of the ECO
  netlist against the synthesized patched RTL proves every register.
- The RTL check of the patched RTL proved all but 428 of its 37,969
  compare points (runs full10 and release1.4), which rest on 20,000 random
  cycles. The count varies between runs and machines.
- Sign-off's faults check plants the MEN stuck at 1 in the patched RTL.
  On the ECO layout's netlist the gatesim check runs the fault-free
  test=mbist, which passes with the bench's test lengths, but no netlist
  with a planted fault was simulated.
- The router's scratch session counts overlaps between held wiring and
  its own obstructions, which do not exist in the layout; the layout's DRC
  and routing checks are sign-off's.
- Five mutants of the patched RTL's draw survive the bench (section 4);
  none lies in the memory test.
- ``make eco_compare`` compares the lane report that ``lane_report`` last
  wrote and does not check that it is of LAYOUT_DEF; ``make eco_checks``
  runs the two in that order on one export.
- ``make scan_hold_bad`` is a bad constraint (a hold uncertainty of 0.5 ns),
  not a bad layout: no layout with a short scan connection was built.
- A stage reruns when the content of one of its inputs changes, but not
  when the list of its inputs changes back: after the override of section
  3.2 the release 1.3 netlist had to be removed by hand before ``make gds``
  rebuilt it from the release 1.3 sources.
- Runs e1 to e8, x7, x8 and full9 ran in an earlier build folder that is
  no longer on the machine; their figures are those that the runs printed
  then. The final layout was rebuilt from a clean build folder with the
  scripts of run e8; the hand-off views committed from run e8's layout
  equal those rebuilt from it (sign-off's rebuilt check, 13 of 13), but
  the two DEFs were not compared byte for byte.
