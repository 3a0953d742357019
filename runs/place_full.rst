..
   ============================================================================
   place_full.rst
   Placement of the whole block at 8.333 ns
   ============================================================================

The whole RTL was placed on the designed floorplan with clk_core at
8.333 ns, timing driven at slow_1p08V_125C. Slacks are with ideal clocks,
before the clock tree.

Read ports of the single-port memories
======================================

The Liberty of the three single-port memories limits the load on each read
port to 6.4e-14 pF, which no wire meets, and repair spent buffers on 400
read ports without meeting it. Their delay tables and the two-port
memory's limit end at 0.064 pF. The flow now reads run-time copies of those
views with the limit at 0.064 pF, and both SDC files hold every read port
to 0.064 pF with set_max_capacitance. Sign-off reads the kit's views, so
these pins must be listed there as macro pins whose limit no cell meets.

Buffers moved into a row gap
============================

With the netlist of 67,185 cells, a deinterleaver path fell to 0.158 ns.
A repair buffer had been placed over deinterleave_ram1, and legalization
moved it to (1225, 680), into the 20 um gap between channel_ram2 and
fft_ram0, so its wires went round the rows.

.. code-block:: text

   u_deinterleaver.deinterleave_ram1.read_data[3]$_DFF_P_/Q 852480 438480 0.729
   rebuffer12158/A 1225440 680400 1.432
   rebuffer12158/Y 1225440 680400 3.493
   u_deinterleaver.first_value[3]$_DFFE_PP_/D 1561440 226800 7.567

A second timing repair now follows legalization, with the wires estimated
from the legal positions, and a second legalization after it.

Lane capture flops
==================

The capture flops of the AFE lanes must sit within 100 um of their pins.
The region beside the pins first held the whole capture unit in a box of
100 by 200 um, and five of the eight lane flops ended 137 to 156 um from
their pins. The region now holds only the eight flops that the lane pins
drive, in a box of 25 by 50 um at the pins, and the lane pins are kept
within 10 um of the middle of band B1. All eight are then within reach.

Results
=======

The runs on the whole RTL are compared in this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - clk_core WNS (ns)
     - Hold (ns)
     - Overflow
   * - First placement
     - 72,546
     - 0.619
     - -0.540
     - 0.095
   * - Memory views with the 0.064 pF limit
     - 72,546
     - 0.812
     - -0.488
     - 0.098
   * - Netlist built for 85% of the period
     - 67,185
     - 0.158
     - -0.462
     -
   * - Second repair after legalization
     - 67,185
     - 0.819
     - -0.462
     - 0.097
   * - Lane capture flops in their own region
     - 68,216
     - 0.816
     - -0.032
     - 0.096
   * - Rows removed from the row gaps
     - 68,216
     - 0.816
     - -0.001
     - 0.095

The worst slack of each clock in the last run is given in this table.

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup (ns)
     - Hold (ns)
   * - clk_core
     - 0.816
     - -0.001
   * - afe_clk
     - 2.009
     - 0.153
   * - hclk
     - 5.688
     - 0.133

The worst clk_core paths are the memory reads of fft_ram0, fft_ram1 and
fft_ram2 into their capture flops (0.816 ns, 6.92 ns of clock to output),
which only a faster memory changes. The worst logic paths follow, all in
the equalizer.

.. list-table::
   :header-rows: 1

   * - Endpoint register
     - Start register
     - Slack (ns)
     - Logic (ns)
     - Wire (ns)
   * - u_equalizer.update_ii
     - u_equalizer.weight_imag[9]
     - 0.909
     - 4.686
     - 0.416
   * - u_equalizer.update_rr
     - u_equalizer.error_real
     - 0.932
     - 4.874
     - 0.953
   * - u_equalizer.product_ir
     - u_equalizer.weight_imag[3]
     - 0.936
     - 4.569
     - 0.700
   * - u_equalizer.product_rr
     - u_equalizer.weight_real[3]
     - 0.948
     - 4.189
     - 0.820
   * - u_equalizer.u_ring.slice_step
     - u_equalizer.u_ring.rotated_real
     - 0.951
     - 4.986
     - 0.971

The standard-cell area after placement and repair is 1,321,759 um2, and the
design area with the memories is 2,529,747 um2 (58% of the core).

Not run or not met
==================

Hold is not repaired before the clock tree. Its figures come from ideal
clocks and moved from -0.462 to -0.001 ns over the last three runs
without a hold repair, so they say little yet. No clock tree, routing or extraction was run, so the slacks carry
no clock latency or skew and no routed parasitics. The early sign-off run
on this placement passed the lock, constrained and exceptions checks, and
failed sdc, because the limits give no port budget for the scan ports in
func mode and none for any port in shift mode.
