..
   ============================================================================
   integration.rst
   Notes for placing plrx in the chip
   ============================================================================

===============================
Awaji-PLRX Integration Notes
===============================

1. Hand-off Views
=================

The block is delivered as the views in this table, all built by
``make views`` into ``build/handoff/`` from the final database.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - plrx.gds
     - Cells, memories and routing merged; no fill beyond filler cells
   * - Abstract
     - plrx.lef
     - Pins on their edges, supply pins on TopMetal1, Metal1 to Metal5
       obstructed over the whole block
   * - Timing
     - plrx_slow_1p08V_125C.lib, plrx_typ_1p20V_25C.lib,
       plrx_fast_1p32V_m40C.lib
     - One session for each corner, written from constraints without
       boundary drivers, so the chip's own drivers count once
   * - Netlist
     - plrx.v
     - Final netlist with scan chains, lockup latches and clock trees
   * - Parasitics
     - plrx_CORNER.spef
     - Extracted from the final layout, one file for each corner
   * - Constraints
     - plrx_func.sdc, plrx_shift.sdc
     - The block's constraints by mode, as sign-off reads them

2. Physical Interface
=====================

The outline is a rectangle of about 1.4:1. The AFE pins lie on the west
edge near the middle of band B1, the AHB pins on the north edge at its
east end, the stream pins on the east edge, clk_core, rst_core_n and
scan_clk on the east edge at the mouth of the channel between the bands,
and the test pins on the south edge between deinterleave_ram2 and
survivor_ram. Signal pins are on Metal2 to Metal5.

The block's supply pins are its vertical TopMetal1 straps, VDD and VSS.
The chip connects them from TopMetal2, which the block leaves empty.
VDDARRAY of every memory is joined to VDD inside the block. The static IR
drop limit of 3% per rail is the block's and the chip's together, so the
chip's grid must leave the block the share that the chip's budget assigns
to it; the block's own figure is given in the README's results.

3. Clocks and Resets
====================

The four clocks enter on ports of the same name, and each functional clock
passes a multiplexer that selects scan_clk while test_mode is 1. The
functional clocks are asynchronous to one another, and every crossing is
built as an asynchronous converter, so no clock tree of the chip needs to
be balanced against the block's. clk_core's insertion delay inside the
block is about 2.2 to 2.7 ns at the slow corner; the chip times its own
stream paths with the timing views, which include it.

afe_clk and the four AFE lanes must reach the block's pins with the
relation that the specification gives: data valid from 3.0 ns before to
3.0 ns after each clock edge. The block matches each lane to the clock
inside, so the chip routes the five AFE nets as a matched group from its
pads to the west pins.

rst_core_n and afe_rst_n may be asserted asynchronously and are released
inside the block. hresetn must be released synchronously to hclk, as
AHB-Lite requires. Each reset clears only its own domain; the
specification's section 2 gives what a reset of one domain alone does.

4. Test
=======

All registers are in 8 scan chains on scan_in[7:0] and scan_out[7:0],
shifted by scan_clk with test_mode and scan_en at 1. Chain 0 opens with the
afe_clk registers and chain 1 with the hclk registers, each followed by
clk_core registers behind a lockup latch. The memories are held idle while
scan_en is 1 and have no BIST connection; their BIST inputs are tied off.
The chain order and each chain's shift count come from the layout flow
(``make scan_shift``).

5. Limits that the Chip Must Keep
=================================

The port timing of the block assumes sg13g2_buf_4 drivers and 10 fF loads
at every port. The AHB-Lite inputs and outputs have 7.0 ns of the hclk
period outside the block, the stream 3.3 ns of the clk_core period, and the
scan ports 10.0 ns of the scan_clk period.
