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

The block is delivered as the views in this table. ``make views`` builds
all of them into ``build/handoff/`` from the final database, and
``make handoff`` copies those that the chip reads as text into
``handoff/``, where they are committed. Each committed view opens with a
line that names the make target and the run whose layout it was made from
(``HANDOFF_RUN``, for example ``make views handoff HANDOFF_RUN=full5``).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Committed
     - Notes
   * - Layout
     - plrx.gds
     - no
     - Cells, memories and routing merged; no fill beyond filler cells
   * - Abstract
     - plrx.lef
     - yes
     - Pins on their edges, supply pins on TopMetal1, Metal1 to Metal5
       obstructed over the whole block
   * - Timing
     - plrx_CORNER_func.lib, plrx_CORNER_shift.lib, plrx_CORNER_capture.lib
     - yes
     - Nine views, one for each corner and mode, each written in a session
       of its own
   * - Constraints
     - plrx_func.sdc, plrx_shift.sdc, plrx_capture.sdc
     - yes
     - The block's constraints of each mode as read on the final layout,
       with no file sourced
   * - Netlist
     - plrx.v
     - no
     - Final netlist with scan chains, lockup latches and clock trees,
       filler cells left out
   * - Parasitics
     - plrx_CORNER.spef
     - no
     - Extracted from the final layout, one file for each corner
   * - Lane report
     - lane_report.rst
     - yes
     - Arrivals and slack of the AFE lanes at the slow and fast corners,
       from sign-off's export and extraction (``make handoff_lanes``)
   * - Spare cells
     - spare_cells.csv
     - yes
     - Name, cell, place and cluster of every spare cell and its tie cell
       (``make spare_list``)

The corners are slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C. The
memories' fast views are characterized at -55 C and stand in for -40 C.

1.1 Views by Mode
-----------------

The chip times the block with the views of the mode that it is in, as this
table gives.

.. list-table::
   :header-rows: 1

   * - Chip mode
     - test_mode
     - scan_en
     - Timing views
     - Constraints for flat timing
   * - Functional
     - 0
     - 0
     - plrx_CORNER_func.lib
     - plrx_func.sdc
   * - Scan shift
     - 1
     - 1
     - plrx_CORNER_shift.lib
     - plrx_shift.sdc
   * - Scan capture
     - 1
     - 0 at the capture edge
     - plrx_CORNER_capture.lib
     - plrx_capture.sdc

A func view times clk_core, afe_clk and hclk. It has no arcs on scan_in,
test_mode and scan_en, which the functional constraints hold or exclude.
Its clock-to-output arcs on scan_out are false paths in plrx_func.sdc and
are not used. A shift view times every port against scan_clk. It is
written with scan_en and test_mode free, so that it carries their setup and
hold arcs as well as those of the scan ports. plrx_shift.sdc gives scan_en
and test_mode no input delay, because sign-off holds both at 1.

A capture view times every port against scan_clk. It is written as
plrx_capture.sdc stands, with test_mode, rst_core_n, afe_rst_n and hresetn
held at 1 and scan_en an input on scan_clk, so it carries the setup and
hold arcs of scan_en. The block's capture cycles are signed off in this
mode (specification, section 10.4), and a chip that times its capture
cycles flat reads plrx_capture.sdc.

1.2 How the Views Are Made
--------------------------

The parasitics are extracted once from the final layout by OpenRCX with
the platform's extraction rules, as sign-off extracts them. The rules hold one nominal model, so the
capacitance of the slow and fast corners is scaled by 1.12 and 0.88 in the
SPEF, as sign-off's own extraction does.

The constraints of the block place every port budget at the mean clock
arrival of the built tree, through SDC procedures of the sign-off
installation that pick a register clock pin near that mean. The hand-off
SDC of each mode is made by reading the block's SDC on the final database,
with the clock tree built and the parasitics of all three corners loaded,
and writing it out again with write_sdc. The chosen pins then stand in the file
as -reference_pin arguments, and the file sources nothing. ``make
sdc_check`` reads each hand-off SDC alone, in a fresh session, on the
hand-off netlist and accepts no message of the reader. The written file
keeps the constraints but not their comments, so the reasons for the
exceptions stay in ``constraints/``.

Each timing view is written from the hand-off SDC of its mode without its
set_driving_cell lines, so that the chip's own drivers count once. The
delay arcs of a view carry no derates, and its setup and hold arcs carry
the block's own 5% derates. Neither carries clock uncertainty. The chip
applies its own cell derates to the delay arcs as to any cell, and no
check derate to the block's setup and hold arcs. The timing model
leaves out exceptions that use -through or -to, so the func views also hold
the same-edge setup arcs of the AFE lanes, which plrx_func.sdc excludes.
Those arcs give a lane a whole period where the opposite edge gives it
half of one, so they bind nothing, and the chip may exclude them as
plrx_func.sdc does.

``make view_check`` compares a set of arcs of the views (stream and bus
outputs and inputs, and the AFE lanes at both edges) with flat timing of
sign-off's export and extraction at the same corner and mode. Its table and
the run that it was made on are recorded in the run records.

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
functional clocks are asynchronous to one another, and every crossing
between them is built as an asynchronous converter. The stream and AHB
ports are synchronous to the chip's clk_core and hclk, so the chip
balances its clk_core and hclk trees against the block's insertion delays
or pads hold on those inputs. The chip times its own stream, bus and lane
paths with the timing views, which include the insertion delays. The
insertion delays measured by the project's clock report on the release 1.5
layout (run full12) are given in this table, from the clock pin to every
register and memory clock pin.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - slow_1p08V_125C (ns)
     - fast_1p32V_m40C (ns)
   * - clk_core
     - 10,966 registers, 13 memory pins
     - 2.331 to 2.729 (skew 0.398)
     - 1.009 to 1.216 (skew 0.207)
   * - afe_clk
     - 686 registers
     - 1.311 to 1.390 (skew 0.079)
     - 0.576 to 0.619 (skew 0.043)
   * - hclk
     - 111 registers
     - 2.400 to 2.417 (skew 0.017)
     - 1.024 to 1.040 (skew 0.017)

The func views made from the layout of run full12 require the hold at the
pins given in this table, counted after the clock pin edge, with ideal
edges at both pins. Slower edges add up to 0.32 ns.

.. list-table::
   :header-rows: 1

   * - Inputs
     - Clock
     - slow_1p08V_125C (ns)
     - fast_1p32V_m40C (ns)
   * - dec_ready
     - clk_core
     - 1.64
     - 0.78
   * - hwdata
     - hclk
     - 1.24
     - 0.55
   * - hwrite
     - hclk
     - 0.96
     - 0.49
   * - haddr
     - hclk
     - 0.93
     - 0.49
   * - hsize
     - hclk
     - 0.84
     - 0.47
   * - hresetn
     - hclk
     - 0.74
     - 0.41
   * - htrans
     - hclk
     - 0.67
     - 0.41
   * - hready, hsel
     - hclk
     - 0.64
     - 0.40

In test mode scan_clk reaches every register through the clock
multiplexers. The mean late arrival of scan_clk at each tree's registers on
the release 1.5 layout, from the capture report of run full12, is given in
this table with each tree's offset from the clk_core mean. The port budgets
of capture mode count from a register clock pin near the mean of all
registers taken midway between early and late arrival, the last row.

.. list-table::
   :header-rows: 1

   * - Registers
     - slow_1p08V_125C (ns)
     - fast_1p32V_m40C (ns)
   * - clk_core, 10,953
     - 3.065 (2.926 to 3.147)
     - 1.304 (1.244 to 1.371)
   * - afe_clk, 686
     - 2.945, offset -0.120
     - 1.290, offset -0.014
   * - hclk, 111
     - 3.243, offset +0.178
     - 1.397, offset +0.093
   * - Every register, reference of the port budgets
     - 2.913
     - 1.241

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

4.1 Scan chains
---------------

All functional registers are in 8 scan chains on scan_in[7:0] and
scan_out[7:0], shifted by scan_clk with test_mode and scan_en at 1. Chain 0
opens with the afe_clk registers and chain 1 with the hclk registers, each
followed by clk_core registers behind a lockup latch. The memories are held
idle while scan_en is 1. The chain order comes from the layout flow, and
``make scan_shift`` traces it on the final layout, writes each chain's
order and shift count, and shifts a pattern through every chain of the
netlist. The spare flops of section 4.5 are not on the chains.

The chains are listed in this table, as the tracing of the release 1.5
layout gave them on the export of run full12. A shift count is the number
of scan_clk pulses that carry a bit from scan_in to scan_out. Chain 0
shifts in three pulses fewer than its length, because three of its four
falling-edge lane capture flops follow a rising-edge flop, and a bit
crosses each such pair within one pulse.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Falling-edge flops
     - Lockup latches
     - Shift count
   * - 0
     - 1,463
     - 4
     - 1
     - 1,460
   * - 1
     - 1,463
     - 0
     - 1
     - 1,463
   * - 2, 3
     - 1,463 each
     - 0
     - 0
     - 1,463 each
   * - 4, 5, 6, 7
     - 1,462 each
     - 0
     - 0
     - 1,462 each

The 11,700 chained flops are loaded and unloaded in 1,463 pulses, the count
of chains 1 to 3, with the shorter chains padded at the start of their
data.

4.2 Capture procedure
---------------------

A stuck-at pattern is applied in the steps of this table. Times are counted
from the rising edge of scan_clk at the mean register arrival (section 3).
The Block Interface, section 12, gives the same windows at the pins.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Step
     - Action
   * - 1
     - Set test_mode to 1, and hold rst_core_n, afe_rst_n and hresetn at 1
       and clk_core, afe_clk and hclk at 0. They stay so through every
       shift and capture of the test.
   * - 2
     - With scan_en at 1, apply 1,463 shift pulses at 40 ns, changing
       scan_in 0 to 10 ns after each rising edge. The response of the
       previous pattern is shifted out at the same time.
   * - 3
     - Drive scan_en to 0 between 0 and 10 ns after the rising edge of the
       last shift pulse, and apply the pattern's other inputs in the same
       window.
   * - 4
     - Strobe the outputs from 30 ns after the last shift edge until the
       capture edge, the next rising edge of scan_clk, 40 ns after the last
       shift edge. That edge is the only capture pulse.
   * - 5
     - Drive scan_en to 1 between 0 and 10 ns after the capture edge, and
       strobe scan_out from 30 ns after it for the response of the last
       flop of each chain. The next rising edge is the first shift of step
       2 for the next pattern.

The reset inputs clear the reset synchronizers and the hclk logic directly,
and those flops are on the chains, so a reset at 0 would stop them shifting
and would change the capture. No pattern may pulse a reset, and the capture
constraints hold all three at 1.

4.3 Pattern generation
----------------------

The pattern generator reads the netlist of the final layout (plrx.v) and the
chain order. Its clock waveform must place the change of scan_en and of the
inputs, 0 to 10 ns after a rising edge of scan_clk, before the falling edge
of that pulse. In the capture cycle the four falling-edge lane capture flops
then take their response at the falling edge of the last shift pulse, from
the lane values of the capture cycle, half a period before every other flop
takes its response at the capture edge.

The sources of values that the pattern generator cannot predict are listed
in this table. Each must be declared to it, so that no pattern relies on
them and the bits that they reach are masked at scan_out.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Source
     - Cause
   * - Memory read registers
     - The ten memories are not scanned. Each port's read data goes into a
       read register in its wrapper with no logic between (``read_data``,
       and ``a_read_data`` and ``b_read_data`` in an fft_ram), 592 flops in
       all. While scan_en is 0 the wrappers no longer hold the memories
       idle, so the capture edge can read or write a memory from the loaded
       state, and the read data that the register takes at that edge is the
       result of an earlier access. Every read register therefore holds an
       unknown value after the capture edge. Its paths are timed in capture
       mode like the others.
   * - Spare flops
     - The 48 spare flops (``spare_*_flop_*``, marked unused in
       ``handoff/spare_cells.csv``) are scan flops off the chains, clocked
       by the clk_core tree. D, SCD and SCE are tied low, RESET_B is tied
       high and Q is not connected. They hold an unknown value until the
       first scan_clk pulse and 0 after it, and no chained flop or output
       sees them. They are declared as non-scan cells.

Only stuck-at patterns with one capture pulse at 25 MHz are supported. A
transition test at speed needs two capture pulses at the functional period,
which only on-chip clock control could give, and the block has none.
Capture mode is timed at the 40 ns of scan_clk alone.

4.4 Production memory test
--------------------------

The ten memories are tested by the block's own memory test (specification,
section 10.2), which a tester runs through the AHB-Lite registers of the
Block Interface, section 6.5. It needs only hclk, clk_core at 120 MHz and
the core out of reset. No scan or test-mode pin is used, and test_mode and
scan_en stay 0. The sequence is given in this table.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Step
     - Action
     - Expected
   * - 1
     - Release rst_core_n and hresetn, with no phase armed (every phase is
       idle after rst_core_n)
     - STATUS[5:0] reads 0
   * - 2
     - Write INT_ENABLE bit 17 if irq is to mark the end, then write
       MBIST_CTRL = 0x03FF0001 (every memory, start)
     - OKAY response
   * - 3
     - Wait for irq, or poll MBIST_STATUS until bit 1 (done) is 1
     - The test takes 24,581 clk_core cycles, 204.8 us at 120 MHz
   * - 4
     - Read MBIST_STATUS, MBIST_DIAG and MBIST_CYCLES
     - Pass: MBIST_STATUS = 0x00000006, MBIST_DIAG = 0, MBIST_CYCLES =
       24,581 (0x6005)
   * - 5
     - On a fail, log MBIST_STATUS[28:16] (one bit per memory port) and
       MBIST_DIAG (first failing port, element and address)
     - The part is rejected. The macros have no redundancy.

A tester that wants to see each memory's compare and fail path work can
add check mode: for m = 0 to 9, write MBIST_CTRL with memory_select = 1 << m,
check_enable 1, check_memory m and start 1. Each such test must fail memory
m alone (fail bit m, and 10 + m for an fft_ram), with MBIST_DIAG =
0x80010000 + m x 0x01000000 (valid, port m, element 1, address 0). The ten tests take 3 x
204.8 + 7 x 102.4 = 1,331 us. The whole memory test, with the AHB accesses
around it at 64 MHz, takes well under 2 ms.

The test covers stuck-at, transition, address decoder and coupling faults
of every cell through port A of every memory and port B of each fft_ram,
the write-mask pins, and every functional input net from the wrapper to the
macro pins and every read-data net up to the read register, at the
functional clock rate. It leaves out data retention (no pause is built in,
so a tester that needs it writes, waits and reads through the channel array
window for the channel RAMs only), faults that need both ports of an
fft_ram at once, the macros' own BIST ports, which stay tied off, and
repair. The memories hold undefined data after the test, so software
writes the tone maps and W of every tone before it arms a phase.

4.5 Spare cells
---------------

About one percent of the placed cells are spare gates and flops for a later
metal-only change, in clusters about 200 um apart over both logic bands.
Their inputs are tied and the gates are dont_touch. The spare flops are
clocked by clk_core like other registers and are off the scan chains.
``handoff/spare_cells.csv`` lists the name, cell and place of each, as
``make spare_list`` writes it from the final layout, and marks those that
a metal-only change has used.

The release 1.5 layout holds 48 clusters with 864 spare gates and 48 spare
flops, and no spare cell is used.

5. Limits that the Chip Must Keep
=================================

The port timing of the block assumes sg13g2_buf_4 drivers and 10 fF loads
at every port. The AHB-Lite inputs and outputs have 7.0 ns of the hclk
period outside the block and the stream 3.3 ns of the clk_core period. In
shift and capture every input and output that is not held has 10.0 ns of
the scan_clk period, and scan_en keeps the windows of section 4.2.

6. What the Block Does Not Provide
==================================

The chip must supply or check the items in this table, since the block
neither contains them nor was signed off for them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Status
   * - At-speed transition test
     - Not supported. The block has no on-chip clock control, and capture
       is timed at 40 ns only (section 4.3).
   * - Memory test through the BIST ports, memory bypass
     - The macros' BIST ports stay tied off, and there is no scan bypass of
       the memories. The memories are tested through their functional pins
       by the block's own memory test (section 4.4), and the logic that
       their read data feeds is observed through the read registers in
       scan.
   * - Memory retention test and repair
     - Not built in (section 4.4).
   * - Metal fill
     - Not drawn. The block holds filler cells only, and the kit's density
       rules were not run on it. The chip fills the block's area with its
       own.
   * - The kit's extra DRC rules
     - Not part of sign-off, as a release of a block over 10,000 cells
       leaves them out. Section 7 gives the separate runs.

7. The Kit's Extra DRC Rules
============================

Sign-off ran the kit's main DRC deck, which is clean, and left out the
kit's extra rules, as a release of a block over 10,000 cells does. They
were run separately, with a copy of the sign-off configuration in the
build folder that turns them on, as this table gives. Each run is recorded
in the run records (``runs/drc_extra.rst``).

.. list-table::
   :header-rows: 1

   * - Run
     - GDS
     - Result
   * - drc_extra2
     - Layout of run full3
     - Clean: the main deck and all six parts of the extra rules with no
       marker, in 105 minutes
   * - drc_extra_rel
     - Release layout (runs full4 and release1)
     - Clean: the main deck and all six parts of the extra rules with no
       marker, in 113 minutes
   * - drc_extra11
     - Release 1.1 layout (runs full5 and release1.1)
     - Clean: the main deck and all six parts of the extra rules with no
       marker, in 120 minutes
   * - drc_extra13
     - Release 1.3 layout (runs full8 and release1.3)
     - Clean: the main deck and all six parts of the extra rules with no
       marker, in 70 minutes
   * - drc_extra14
     - Release 1.4 ECO layout (runs full10 and release1.4)
     - Clean: the main deck and all six parts of the extra rules with no
       marker, in 49 minutes
