..
   ============================================================================
   signoff_first.rst
   First whole sign-off run of the routed block
   ============================================================================

The first whole sign-off run read the routed, streamed layout of the netlist
synthesized at 07:08 (68,202 cells before scan, 11,440 registers), built by
``make gds`` with no ECO edit, and ran every check with
``signoff run signoff/plrx.toml --out build/signoff/full1 -j 8``. The
configuration listed the lockup latches, the unread htrans[0] and the
block's clock domain crossings. It did not yet declare the scan that the
layout flow inserts. A first start of the same run was stopped after a few
minutes, because a grid fault of the route stage's own making showed (see
the route record), and it was started again on the mended layout.

Layout
======

The figures of the layout that was checked are given in this table.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow_1p08V_125C (ns)
     - 0.624
   * - Hold slack, func, fast_1p32V_m40C (ns)
     - 0.021
   * - Hold slack, shift, fast_1p32V_m40C (ns)
     - 0.014
   * - Wire length, signal nets (um)
     - 6,560,837
   * - Router violations
     - 0
   * - Standard cells, fill aside
     - 92,097
   * - Standard-cell area, fill aside (um2)
     - 1,457,840

Passed
======

Lock, design, size, structure, bench, coverage, mutants, placement, grid,
antenna, crossings, parasitics, slack (42 items), corners, exceptions,
constrained, sdc, power, IR drop, macros, routing and LVS passed.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 555 s
   PASS  crossings    9 of 9 items passed, 263 s
   PASS  routing      6 of 6 items passed, 2296 s
   PASS  lvs          13 of 13 items passed, 2346 s

Failed
======

Each failure is listed in ``signoff/pending`` with its figure and cause.

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 549 s
           fail slew/func/slow_1p08V_125C: 21 pins over; worst load_slew21041/A 1.218 ns (at most 1), rebuffer1111/A 1.212 ns (at most 1)
   FAIL  clocks       15 of 16 items passed, 1443 s
           fail port_skew/shift/slow_1p08V_125C/scan_clk: 1.2626 ns (at most 1.2), u_ahb_bridge.held_write_data[1]$_DFFE_PP_/CLK at 1.63, mean 2.892; 90 of 265 port registers over
   FAIL  equiv        4 of 6 items passed, 1170 s
           fail registers: 11050 of 11440 registers' next states differ from the synthesised netlist
   FAIL  rtl          3 of 7 items passed, 2934 s
           fail sync/hresetn: the design's JSON says "sync": true, but hresetn resets registers only asynchronously
           note: 354 registers of the RTL have no partner: u_decimator.write_index[1], u_equalizer.queue_half[2], ...
   FAIL  gatesim      20 of 22 items passed, 2269 s
           fail final/test=stream_stall: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: BENCH ERROR at 4937249.115 ns: stream incomplete

The slew faults are on long nets whose routed slew at maximum RC passes the
global-route estimate with its 30% margin. The ECO stage repairs slew and
load on the sign-off extraction, and was not run against this one.

The shift-mode port skew comes from the three trees, which scan_clk drives
together in shift mode. The hclk tree was 1.3 ns shorter than the clk_core
tree, so its registers on the AHB ports were early against the mean. The
clock stage now delays the hclk root by two delay cells and a buffer, which
brings the hclk registers to 2.28 ns against 2.47 ns for clk_core at the
slow corner, in a layout that has not yet been signed off.

The equivalence check failed because the configuration did not declare the
scan flops, chains and lockup latches that the layout flow inserts.
``[[inserted]]`` now holds scan_en at 0 and leaves the scan ports out. The
RTL check also compared a layout older than the RTL, which had changed in
the sample FIFO and the deinterleaver after the synthesis, and design.json
calls hresetn synchronous where the bus logic takes it on asynchronous
reset pins.

The stream_stall run of the gate simulation fails on the synthesized
netlist from one seed and on the final netlist from all seeds. The block
dropped during the stall is counted on phases 0 and 1 and not on the
stalled phase. The RTL run of the same test passes.

Not run or not checked
======================

The drc check had not finished when this record was written. The kit's
main deck (front and back end) and five of the six parts of the extra rules
had then found no marker, and the well check had found 925 markers of rule
NW.b1 (a p-well under 1.8 um between n-wells of different nets). All of
them are 1.66 um strips inside the memories of rows C1 and C2, from their
back edges (y = 677.52 um and 679.52 um) over the whole width of the rows,
and none lies in rows N or S, which hold the same memories. The cause is
traced in runs/close1.rst. The last part of the extra rules was still
running after more than two and a half hours when the run ended without
writing its report, so the drc, goals, faults and record checks of this run
have no verdict, and the run as a whole gave none.

The project's lane report, clock report and utilization script were run on
this layout afterwards with its own extracted parasitics. The clock report
and utilization passed (clk_core 2.199 to 2.724 ns, skew 0.525 ns at the
slow corner; starting utilization 55.96%). The lane report failed at the
slow corner, every lane 0.65 to 0.73 ns after the clock against 0.5 ns,
because a port buffer on each lane had been resized to a delay cell by a
repair after the clock stage matched the lanes. No ECO edit was made, and the
hand-off views were written only for the slow corner of an earlier layout.
