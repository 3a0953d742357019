..
   ============================================================================
   floorplan.rst
   First floorplan from the synthesized area
   ============================================================================

Outline and rows from the first whole-block netlist
===================================================

The outline follows from the synthesized netlist with its flops already
swapped for scan flops, so that the 56% starting utilization counts the
cells that are placed. The core is a rectangle of aspect ratio 1.4, snapped
to the 0.48 um site and the 3.78 um row, with a 10 um margin to the die.
The figures of the netlist of 68,216 cells (54,999 without buffers and
inverters) are given in this table.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells with scan flops (um2)
     - 1,249,265
   * - Macros (um2)
     - 1,207,988
   * - Core (um)
     - 2,478.72 x 1,769.04
   * - Starting utilization
     - 56.0%
   * - Opening at the east end of row N (um)
     - 471.3
   * - East channel beside row C1 (um)
     - 560.3
   * - Band B1 height (um)
     - 663.3
   * - Band B2 height (um)
     - 283.5

The plan sized the core at about 2,150 by 1,535 um for 0.64 mm2 of cells.
The netlist holds twice that, so every row keeps its plan order and
spacing and the extra width goes to the opening of row N and to the east
channel. Both stay above their plan values of about 140 um and at least
130 um.

The bands are no longer split 60:40 by height. Their height is set so that
the units of each band fill it to the same share. The units of band B2
(deinterleaver, Viterbi and RS decoders, stream output) hold 25% of the
unit area, which gives B2 283.5 um against 663.3 um for B1. Band B2 also
owns the area east of row C2 and the gap of row S.

Power grid
==========

Metal1 rails reach TopMetal1 straps 5 um wide, VDD and VSS alternating every
30 um, which are the block's supply pins. Over each memory, Metal5 straps
2 um wide every 20 um cross its Metal4 supply pins and join TopMetal1, and
VDDARRAY! joins VDD. A first grid also had Metal5 straps over the logic,
which run parallel to the rails and blocked the via stacks from Metal1, so
that some rails stayed unconnected. Over the logic, Metal5 now carries
signals only.

The 20 um gaps between memories in a row are narrower than the strap
spacing. Their rows had Metal1 rails of VDD with no strap above, which the
grid check reported as 25 pieces cut off from the net. The floorplan now
removes the rows in every gap, beside its soft blockage, and both nets pass
the grid check. The static IR drop has not been analyzed.

Checks
======

``make check_floorplan`` passed on the floorplan and on the placed design:
utilization, aspect ratio, macro orientation and pin facing, halos and
their blockages, the soft blockages in the row gaps, rows N and S on the
core edges, rows C1 and C2 back to back, the east channel, pin sides and
windows, pin and wire layers, TopMetal2 free of supply, and the eight scan
chains, and the eight AFE lane capture flops within 100 um of their pins.
``make check_floorplan_bad`` rejects the case in ``tests/cases/``
for its turned memory and its AFE clock pin on the north edge.

Not checked here: routing, the clock tree and its insertion delay, and the
static IR drop of the grid.
