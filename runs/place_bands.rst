..
   ============================================================================
   place_bands.rst
   Unit regions and memory capture flops in placement
   ============================================================================

These runs were made while the RTL was being written. The equalizer and
the demapper were stand-in modules with the real ports and memories, so
the figures show the floorplan's behaviour and not the design's timing.

Paths that cross the memory rows twice
======================================

The first placement had a flat netlist and no unit regions. The placer
spread the logic of the register file and the deinterleaver over both
bands, and a single path crossed the rows C1 and C2 several times.

.. code-block:: text

     1    0.338    5.037    3.584    5.514 ^ _056458_/Y (sg13g2_o21ai_1)
     1    0.007    0.658    1.635    7.149 v _056459_/Y (sg13g2_a22oi_1)
     1    0.003    0.351    0.261    7.409 ^ _070638_/Y (sg13g2_xnor2_1)
     1    0.343    6.113    4.520   11.930 v _070639_/Y (sg13g2_nand4_1)
                   0.050    0.000   14.885 v u_deinterleaver.half_busy[5]$_DFFE_PP0P_/D
                                    -7.161   slack (VIOLATED)

The net of ``_070639_`` runs from (782, 886) in band B1 to (800, 482) in band
B2. Metal1 to Metal4 are closed over the memories and Metal5 runs only east
to west, so the wire goes round through the east channel, about 2 mm, and
the placer's wire length did not see it.

Synthesis now keeps the units' borders, and cell names begin with the
unit's instance. The floorplan puts the units of each band into a region of
that band, and global placement keeps them there. The regions are removed
after global placement, so that repair buffers and the clock tree are free.

Memory read ports
=================

With the regions, the worst path was a memory read whose capture flop had
been drawn towards its readers, away from the memory.

.. code-block:: text

     1    0.010    0.081    6.767    6.767 ^ u_deinterleaver.deinterleave_ram2.sram/A_DOUT[20]
     1    0.072    0.463    0.419    7.186 ^ rebuffer4710/X (sg13g2_buf_1)
     1    0.178    0.262    0.258    7.444 v rebuffer12865/Y (sg13g2_inv_8)
     1    0.160    0.130    0.332    7.776 ^ rebuffer12864/Y (sg13g2_inv_16)
                                    -0.240   slack (VIOLATED)

The read leaves 1.3 ns of the cycle, so the flop must sit at the pins.
After global placement every flop that a read port drives, with any buffer
before it, is moved to the edge of the 40 um halo in front of its pin, and
legalization places it there. 2,025 cells were moved.

Results
=======

The runs are compared in this table, at the slow corner with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - clk_core WNS (ns)
     - TNS (ns)
     - Hold (ns)
   * - Flat netlist, no regions
     - -7.161
     - -205.450
     - -0.582
   * - Unit regions
     - -0.240
     - -2.252
     - -0.597
   * - Unit regions, capture flops at the pins
     - 0.635
     - 0.000
     - -0.596

Hold is not repaired before the clock tree. Its misses are memory inputs,
whose hold time at the slow corner is up to 1.06 ns.
