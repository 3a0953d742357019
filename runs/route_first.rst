..
   ============================================================================
   route_first.rst
   First routed layouts and their slack and electrical checks
   ============================================================================

The clock, route, finish and ECO stages took the placed block to a routed
and streamed layout. Detailed routing of about 90,000 instances takes under
half a minute on 8 threads, so each fault below was mended by running the
flow again from the stage that caused it. The sign-off runs between layouts
were ``--only slack,electrical`` (with placement, grid, antenna and routing
in the last).

Shorts between rows C1 and C2
=============================

The first detailed route ended with 122 shorts between VDD and VSS on
Metal4, all on the line y = 677.52 um where rows C1 and C2 met.

.. code-block:: text

   Violations left: 122 Short on Metal4, 1 Cut Short on TopVia1, 1 Cut Spacing on TopVia1, 1 Minimum Cut on TopVia1.
     4 at ( 403.49 677.52 ) - ( 421.75 677.52 ): pins or wires hemmed in by obstructions or supply wires

The memories' upright Metal4 supply pins run to their back edges, in the
LEF and in the GDS alike, so two memories placed back to back join the
VDD pins of one to the VSS pins of the other. The floorplan now leaves
2 um between rows C1 and C2. The floorplan check still holds the two rows to
one back line within 0.01 um, so it fails on this floorplan until its
tolerance follows the gap.

Supply vias at rail ends
========================

Where a Metal1 rail ends part way under a TopMetal1 strap beside a memory,
the grid put a via stack with a single TopVia1 cut. Seven such places broke
the minimum-cut rule, and next to a memory's Metal5 stripe also cut spacing
and Metal5 spacing. The route stage removes such stacks and their Metal5
fill before global routing, and detailed routing then closed with no
violation.

Removing all of them cut off one short rail in the gap between channel_ram1
and channel_ram2, which the 2 um gap between rows C1 and C2 had left
standing.

.. code-block:: text

   fail connected/VSS: 30 pins and shapes are cut off: u_equalizer.channel_ram1.sram_13938/VSS, ...
   [WARNING PSM-0038] Unconnected shape on net VSS at (608.640um, 797.360um) - (609.745um, 797.800um), layer: Metal1.

A stack is now removed only where its rail has another stack to a strap,
so 13 are removed and one is kept as the only feed of that rail.

Slew on the scan_en, test_mode and tie trees
============================================

The first sign-off of a routed layout found 780 pins over the 1.0 ns slew
limit, all on constant nets.

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 780 pins over; worst u_deinterleaver.pack[12]$_DFFE_PP_/SCE 2.081 ns (at most 1)
   fail port_buffers: 14 ports meet logic with no buffer or pad between: hwdata[0], hwdata[10], ...

The scan_en tree had been built during placement while its buffers could
stand only in the channel at the mouth, and single buffers there drove
loads 1 mm away. The timer gives a net under case analysis no wire estimate
and no slew, so no repair saw it, and area recovery shrank its cells
further. The clock and route stages now lift the case analysis on scan_en
and test_mode, estimate the wires again and repair slew and load with a 30%
margin, once before timing repair and once after it. Tie cells that
placement had given trees of small inverters (up to 700 um long) are
replaced by one tie cell beside each load.

Timing repair also folded the buffers of 14 AHB inputs into the logic
behind them. The clock stage puts a buffer back on every switching port
that lost its own, and the route stage repairs without pin swaps or logic
rebuilding.

Hold in shift mode
==================

.. code-block:: text

   fail hold/shift/slow_1p08V_125C: -0.66395 ns (at least 0), u_ahb_bridge.request_level$_DFFE_PN0P_/Q to u_ahb_bridge.u_request_sync.stage1$_DFF_PN0_/D
   fail output_hold/shift/slow_1p08V_125C: -0.26759 ns (at least 0), u_ahb_slave.read_data[16]$_DFFE_PN0P_/Q to hrdata[16]

In shift mode scan_clk drives all three trees, whose insertion delays
differ by up to 1.7 ns, so paths between domains and the bus outputs need
hold delay that the functional mode never asks for. The clock and route
stages now load both modes, with a scene for each mode and corner, and
repair hold over all of them after the functional repair.

Results
=======

The sign-off figures of the three layouts are given in this table. Shift
hold is the worst over the three corners.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup, func slow (ns)
     - Hold, func fast (ns)
     - Hold, shift (ns)
     - Slew faults
     - Port buffers missing
   * - First route
     - 0.469
     - 0.058
     - -0.664
     - 780
     - 14
   * - Both modes in the hold repair
     - 0.551
     - 0.084
     - 0.082
     - 844
     - 8
   * - Slew repair with the case analysis lifted
     - 0.509
     - 0.069
     - 0.080
     - 3
     - 0

Three pins stayed over the slew limit by up to 78 ps (``load_slew21067/A``,
``rebuffer836/X``). The ECO stage repairs slew and load on the sign-off
extraction where one is present, and had none for this layout.
