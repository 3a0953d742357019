..
   ============================================================================
   signoff_third.rst
   Third whole sign-off run, the first to pass
   ============================================================================

The third whole run read the layout of commit 0448252, built from a clean
build folder by ``make gds``, and ran with
``make signoff SIGNOFF_OUT=build/signoff/full3 SIGNOFF_ARGS=--record THREADS=8``
in 74 minutes, the project's own checks included. It ended in SIGNOFF PASS
with every check passed or not applicable, and wrote its figures to
``runs/signoff.csv``.

1. Changes since run full2
==========================

The bench gained three checks from the specification: soft values near zero
on phase 2 of offset_phases, a drop behind a second stall in stream_stall,
and a silent phase at the end of test=ahb_access, whose W must stay as
loaded while Y[k] is zero. The last one failed on the RTL of run full2. On
every active tone W grew by 1 + 2^-s per symbol of zero AFE words (tone 0
W_REAL 58651, 65982, 74229, 75388 over two training symbols and one data
symbol), because the normalized update gives W itself when the rotated
value is zero. The equalizer now carries a flag of Y[k] = 0 to its
write-back and skips it (commit c2cf551). Synthesis grew from 68,180 to
68,323 cells.

2. Results
==========

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 464 s
   PASS  slack        42 of 42 items passed, 516 s
   PASS  bench        18 of 18 items passed, 609 s
   PASS  clocks       16 of 16 items passed, 1104 s
   PASS  coverage     3 of 3 items passed, 1128 s
   PASS  lvs          13 of 13 items passed, 2126 s
   PASS  drc          3 of 3 items passed, 2698 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  ir           2 of 2 items passed, 2969 s
   PASS  gatesim      24 of 24 items passed, 3247 s
   PASS  rtl          7 of 7 items passed, 3521 s
           note: not a full proof: 517 of 37123 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 3603 s
   SIGNOFF PASS plrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The main figures of runs full2 and full3 are compared in this table.

.. list-table::
   :header-rows: 1

   * - Figure
     - full2
     - full3
   * - Setup slack, func, slow_1p08V_125C (ns)
     - 0.653
     - 0.665
   * - Hold slack, worst (shift, fast_1p32V_m40C) (ns)
     - 0.080
     - 0.061
   * - Worst slew at slow_1p08V_125C (ns, at most 1.0)
     - under 1.0
     - 0.829
   * - Static IR drop, VDD and VSS (%)
     - 0.052 and 0.031
     - 0.034 and 0.033
   * - Power, test=workload, typ_1p20V_25C (mW)
     - 79.9
     - 79.9
   * - Mutants caught, all and control
     - 24 of 30, 16 of 20
     - 26 of 30, 17 of 20
   * - Line and branch coverage (%)
     - pass
     - 99.36 and 98.04
   * - DRC markers, main deck
     - 0
     - 0
   * - Verdict
     - FAIL (stale pending rows, one unlisted crossing, mutants)
     - PASS

The project's own checks on the same extraction all passed. The clock
report gives clk_core an insertion delay of 2.218 to 2.701 ns with 0.483 ns
of skew at the slow corner and 0.197 ns at the fast one, and afe_clk 0.092
and 0.067 ns of skew. The lane report gives every lane within -0.073 to
-0.036 ns of its capture clock at the slow corner and -0.040 to -0.019 ns at
the fast one, the lanes within 0.024 ns of one another. Utilization was
55.99% at the floorplan and 60.66% in the final layout. The four-state
check found no control output unknown 200 cycles after reset, and the scan
shift simulation passed all eight chains of 1,431 or 1,432 flops.

3. Not checked
==============

The kit's extra DRC rules were not run, as a release of a block of this size
leaves them out. In the first whole run they had not ended after more than
two and a half hours. A DRC run on the GDS of this run, from an uncommitted
copy of the configuration with ``extra_rules = true`` (run drc_extra), ended
the main deck and five of the six parts of the extra rules with no marker.
The sixth part had not ended after 110 minutes and was stopped, so the
extra rules have no verdict. The DRC check left density out, since no metal fill is
drawn, and treats the memories as the kit's black boxes. The rtl check
compared 517 of its 37,123 points by 20,000 random cycles rather than by
proof.
