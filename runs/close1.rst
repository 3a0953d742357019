..
   ============================================================================
   close1.rst
   Layout of the current RTL and its closing items
   ============================================================================

The block was synthesized again from the current RTL (68,190 cells, 11,443
registers) and taken to GDS with ``make gds``. One round of the ECO stage
then repaired slew and hold on sign-off's own extraction of that layout, and
the result was checked with
``signoff run signoff/plrx.toml --only slack,electrical,clocks,placement,routing,grid,antenna,macros --out build/signoff/close1 -j 8``.
The first whole sign-off run had left four layout items open.

1. Well spacing between rows C1 and C2
======================================

The 925 NW.b1 markers of the first run fall into three groups, given in
this table.

.. list-table::
   :header-rows: 1

   * - Place
     - Markers
     - Cause
   * - Inside the memories of rows C1 and C2
     - 890
     - facing array columns across the 2 um gap
   * - East edge of fft_ram0
     - 31
     - cell n-wells 1.79 um from the memory's edge n-well
   * - Memory corners on the pin side
     - 4
     - cell n-wells diagonally 1.8 um from the memory's n-well overhang

The array n-wells of the single-port memories are columns 1.15 um wide with
1.66 um of p-well between them, and run up to the back edge of the master.
The memory ties all of them to one net through its own taps and supply
metal, so the strips are legal inside the memory. The GDS that sign-off's
DRC reads (``drc/checked.gds``) keeps a memory's layout only in part. Of
rows N and S it keeps one or two n-well shapes for each memory, and of the
memories of rows C1 and C2 between 68 and 259, with no active area, contact
or tap. The kept columns are separate nets to the deck, and every strip
between two of them breaks the 1.8 um rule for n-wells of different nets.
Columns were kept where a memory of the other row faced them, up to
5.9 um away, and not where the 20 um gaps within a row faced them, although
routed wires ran through the 2 um gap there as well. A clip of the same GDS
checked with the kit's deck alone gave the same markers with every metal
layer removed in turn, and the memories alone at the same places, with
their full layout, gave none.

The floorplan now places rows C1 and C2 ``back_gap`` apart (20 um, the
spacing of the memories within a row), and removes every cell row between
them over the width of row C2. Rows also end 3 um rather than 2 um short of
every memory. A cell's n-well reaches 0.24 um past the cell, so at 2 um the
rounding to the 0.48 um site left 1.79 um beside fft_ram0. In the new GDS no
cell n-well lies within 1.8 um of a memory n-well, by a KLayout separation
check of the two kinds of n-well. The drc check itself was not run (see
section 6).

2. Floorplan check
==================

``back_gap`` is now set in ``flow/setup.tcl`` and read by both the floorplan
and ``scripts/check_floorplan.tcl``. The check holds rows C1 and C2 each to
one back line, and their distance to ``back_gap`` within 0.01 um
(``rows:back_gap``). A second item, ``rows:gap_clear``, counts the cell rows
between the two rows over the width of row C2. Both failed on the floorplan
of the 6 um trial below, which had one such row, and both pass on the
built floorplan.

.. code-block:: text

   FAIL rows:back_gap          rows C1 and C2 stand 6.00 um apart, set 20.00 um
   FAIL rows:gap_clear         1 cell rows between rows C1 and C2
   PASS rows:back_gap          rows C1 and C2 stand 20.00 um apart, set 20.00 um
   PASS rows:gap_clear         0 cell rows between rows C1 and C2

``make check_floorplan`` passes at both stages, and
``make check_floorplan_bad`` still rejects its case for the orientation and
facing of fft_ram1 and for afe_clk on the north edge. That case has rows C1
and C2 back to back, so it now fails ``rows:back_gap`` as well.

3. Slew and hold
================

The route stage now repairs slew to half of the limit (a 50% margin, from
30%), since routed nets at maximum RC came out up to 1.7 times slower than
their global-route estimate. That left 7 pins over the limit instead of 21.
Three endpoints also missed hold by up to 28 ps into ``fft_ram0`` (A_DIN[1])
at the fast corner.

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 7 pins over; worst load_slew22975/A 1.258 ns (at most 1)
   fail hold/func/fast_1p32V_m40C: -0.028029 ns (at least 0), u_fft.result_x[1]$_DFF_P_/Q to u_fft.fft_ram0.sram/A_DIN[1]

The ECO stage read sign-off's parasitics of that layout, resized 11 cells
and added 2 buffers for slew, and added 22 hold buffers. Detailed routing
of the change ended with no violation. The database was made with

.. code-block:: text

   rm build/flow/final.odb
   ECO_PARASITICS=build/eco/close1_parasitics make gds

where ``build/eco/close1_parasitics`` holds copies of the slow and fast
SPEF of that check. A plain ``make gds`` does not repeat the ECO, since the
stage reads ``build/signoff/plrx/parasitics`` by default.

4. Shift-mode port skew
=======================

The clock stage delays the hclk root with two sg13g2_dlygate4sd3_1 cells and
one sg13g2_buf_16, which brings the mean hclk register arrival to 2.29 ns
against 2.48 ns for clk_core at the slow corner (placement estimate). The
port skew of scan_clk in shift mode fell from 1.263 to 0.306 ns.

.. code-block:: text

   port_skew/shift/slow_1p08V_125C/scan_clk: 0.30645 ns (at most 1.2), u_afe_capture.fall_data[0]$_DFF_N_/CLK at 2.466, mean 2.772
   port_skew/func/slow_1p08V_125C/hclk: 0.0096998 ns (at most 0.5), u_ahb_bridge.held_write_data[27]$_DFFE_PP_/CLK at 2.227, mean 2.217

5. Results
==========

The figures of the first whole run and of this layout are compared in this
table. Setup and slew are at the slow corner, and hold is the worst of all
modes and corners, which is shift mode at the fast corner in both runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (full1)
     - close1
   * - Setup slack, func (ns)
     - 0.624
     - 0.600
   * - Hold slack (ns)
     - 0.014
     - 0.003
   * - Pins over the 1.0 ns slew limit
     - 21
     - 0 (worst 0.896 ns)
   * - Shift-mode port skew of scan_clk (ns, at most 1.2)
     - 1.263
     - 0.306
   * - Router violations
     - 0
     - 0
   * - Standard cells, fill aside
     - 92,097
     - 91,687
   * - Gap between rows C1 and C2 (um)
     - 2
     - 20

The checks of the run ended as follows.

.. code-block:: text

   PASS  placement    3 of 3 items passed, 39 s
   PASS  grid         7 of 7 items passed, 94 s
   PASS  antenna      1 of 1 items passed, 142 s
   PASS  macros       19 of 19 items passed, 323 s
   FAIL  electrical   19 of 21 items passed, 449 s
           fail pending/slew/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
   PASS  slack        42 of 42 items passed, 450 s
   FAIL  clocks       16 of 17 items passed, 778 s
           fail pending/port_skew/shift/slow_1p08V_125C/scan_clk: nothing fails under the pending row ...: remove the row
   PASS  routing      6 of 6 items passed, 1025 s

Electrical and clocks failed only because their pending rows had become
empty, and those rows are removed. The run with ``--only
slack,electrical,clocks --record``, which wrote the period and the setup and
hold slack to ``runs/signoff.csv``, then ended as follows. A first start of
it, made before the rows were removed, failed on them, and its file was
discarded.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 348 s
   PASS  slack        42 of 42 items passed, 348 s
   PASS  clocks       16 of 16 items passed, 652 s
   N/A   record       3 figures were written to runs/signoff.csv, not compared
   SIGNOFF PARTIAL plrx (not signed off): 3 passed; not applicable: record; ...

The worst hold slack, 3 ps in shift mode at the fast corner, lies on the
path from ``u_sample_fifo1.write_gray[3]`` into its pointer synchroniser,
which shift mode times within one clock.

6. Not run or not checked
=========================

The drc, lvs, power and ir checks were not run on this layout, so the NW.b1
fix is not yet confirmed by sign-off and the drc row stays pending. The
distance up to which sign-off keeps a memory's n-well was inferred from the
first run's markers. Columns 5.9 um from another memory were kept there and
edge columns 20 um apart within a row were not, and nothing in between
narrowed it further. The equivalence, RTL, gate-level and structure checks
were not run on this netlist either. The floorplan script was tidied after
the build (comments and the row halo as a variable), and its output was
compared with the built floorplan's DEF and found equal. The project's own lane, clock and
utilization reports and the hand-off views were not made from this layout.
A first trial with a 6 um gap, chosen before the kept columns at 5.9 um were
found, left one cell row between the rows, and its sign-off run was stopped
after the placement, grid and antenna checks had passed.
