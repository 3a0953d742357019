..
   ============================================================================
   equivalence.rst
   Equivalence of the placed netlist against the RTL
   ============================================================================

1. Proof in two steps
=====================

The placed netlist (``3_place.odb`` written as Verilog, with the scan flops
swapped in, the eight chains stitched and the two lockup latches in) is
proved equal to the RTL files of ``design.json`` in two steps that chain.
The first step proves the synthesized netlist against the RTL, guided by the
stage netlists of the same synthesis run. The second proves the placed
netlist against the synthesized one, where registers keep their names. Both
steps must end with exit 0, and ``make equivalence`` fails otherwise.

In both steps registers are free, and every power-up of the later netlist
must act as one power-up of the earlier design. The claim therefore chains,
and the pair says what a single job from the RTL to the placed netlist
would say. The ten memories are compared at their pins, scan_en is held at
0, and scan_out, which the RTL ties low, is taken off all three designs. The
job settings are in ``tools/equivalence.mk``.

2. Runs
=======

The first runs below were made on the netlist of the undecided record
(77,834 cells, the RTL after the deinterleaver's nibble packing change).
The last were made by the make targets from a clean build folder on the
same RTL, where placement gave 78,456 cells. The table gives every run, on
four threads, or on two where the run is marked (2).

============================================  ==========  ============  ====
Run                                           Wall time   Verdict       Exit
============================================  ==========  ============  ====
RTL to placement, one job                     14 min 11   undecided     2
RTL to placement, three resets named          14 min 53   undecided     2
RTL to placement, synthesis as a guide (2)    14 min 37   undecided     2
RTL to synthesis (2)                          38 s        equal         0
Synthesis to placement (2)                    6 s         equal         0
Synthesis to placement, paired (2)            3 min 38    undecided     2
``make equivalence``, RTL to synthesis        29 s        equal         0
``make equivalence``, synthesis to placement  3 s         equal         0
``make equivalence_bad``                      83 s        rejected      2
============================================  ==========  ============  ====

From a clean build folder, synthesis, floorplan, grid, placement and both
proofs took 2 min 28 s. A second call, after the make include had changed,
wrote the reference again and ran both steps in 30 s.

.. code-block:: text

   rtl: 28.73 s wall, 1444888 kB
   layout: 2.67 s wall, 171176 kB
   equivalence: RTL to synthesis exit 0, synthesis to placement exit 0, 78456 placed cells

The first step compared 76 outputs and 2,724 memory pins, with 11,643
stored bits in the reference and 11,469 in the synthesized netlist. The
second compared 37,207 points, the same outputs and memory pins among them,
with 11,471 stored bits in the placed netlist (the two lockup latches more).

3. Cause of the undecided proof
===============================

Placement repair rebuilt 511 cones of logic in its first timing pass and
147 in its second. The stage netlists of synthesis guide the search only as
far as the synthesized netlist, so a single job had to find the relation
through those cones alone, and it ran out of its 900 s on the memory of
u_sample_fifo2. One rebuilt cone is the write enable of that memory, where
a NAND3 now drives the enable that synthesis built as an AND3 and an
inverter.

The memory is written as in the RTL. The data pin of
u_sample_fifo2.memory[40] depends on the same 20 registers and inputs in the
synthesized and the placed netlist, and the two cones agree on all 2^20
values of these (checked by hand, cut at the register outputs). Naming the
resets or adding the synthesized netlist as a further guide did not help.
Once the synthesized netlist is a design of its own, each step decides in
seconds, since the first has the stages and the second pairs registers by
name through the rebuilt cones.

4. Registers without a partner
==============================

With registers paired one to one, 183 bits of the reference have no
partner. Each is a bit that synthesis removed because nothing reads it, as
its register record shows. They lie in the equalizer (unused fields of the
stage records and tone maps, the low bits of update_real, update_imag,
equalized_real and equalized_imag), the demapper (scaled) and the
deinterleaver (quotient_step). No register was renamed, merged or copied.

The placed netlist holds the two lockup latches and 16 flops that nothing
reads, which the reference lacks: eq_tone (8 bits) and eq_last_tone of the
equalizer, the symbol_end field of the demapper's five record stages, and
soft_symbol_end. The demapper never reads its eq_tone input, and the
deinterleaver never reads soft_symbol_end, so this is logic of the RTL that
serves no function. It is kept in the layout because the units keep their
ports. The RTL was not changed. Free registers are not disturbed by these
flops, and the second step proves them harmless.

5. Settings that weaken the claim
=================================

Each setting below lets something off, and the proof says less because of
it.

* Several clocks force glitches on clocks and resets out of the check, and
  the clock-domain crossings are not judged here. Sign-off checks the
  crossings.
* The reference holds x where the RTL reads past the end of an array (the
  decimator, equalizer and deinterleaver index three entries with two bits)
  and at one full_case in the RS decoder. In the first step the synthesized
  netlist may give any value there. The second step compares the two
  netlists without that allowance.
* Only the functional path is proved. With scan_en at 0 the scan inputs,
  the chain order and the lockup latches are unseen, and the scan shift
  simulation covers them instead. test_mode was left free.

6. Bad input
============

``make equivalence_bad`` turns the first sg13g2_nand2_1 of the stream output
(``u_stream_out._254_`` in this netlist) into a sg13g2_nor2_1 in a copy of
the placed netlist and runs the second step on it. The checker found 143
points that differ, named the changed cell as the one suspect and ended
with exit 2 after 83 s, against 26 minutes before. The target accepts exit
1 or 2 only together with that suspect, so a refused input never counts as
a rejection.

Two further bad runs were made by hand. With the three resets named the
second step again named the suspect and ended with exit 2, after 512 s and
without a trace. The same cell flipped in a copy of the synthesized
netlist made the first step use up its 420 s and end with exit 2, without a
suspect. That rejection counts, but it is slow, so the make target does not
run it.

7. Open points
==============

* No trace of a difference was found in either bad run, so a rejection of
  the flipped gate rests on the suspect line and exit 2, not on a
  counterexample.
* The 16 flops that nothing reads (section 4) are left for the owners of
  the equalizer, demapper and deinterleaver.
* ``tools/README.rst`` still describes the equivalence check as one job.
