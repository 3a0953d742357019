..
   ============================================================================
   capture1_1.rst
   Release 1.1 layout timed in capture mode, run capture1.1
   ============================================================================

==================================================
Release 1.1 Layout in Capture Mode, Run capture1.1
==================================================

Before any change for release 1.2, the release 1.1 layout was timed as
built under the capture constraints (``constraints/plrx_capture.sdc``,
commit 58dd382) at both corners. The layout, export and extraction are
those of run release1.1 (commit 40bfc8e). Run capture1.1 consists of three
parts, all on that layout:

::

   make capture_report LAYOUT_DEF=build/signoff/release1.1/layout/final.def \
        SPEF_DIR=build/signoff/release1.1/parasitics
   signoff run signoff/plrx.toml --only slack,clocks,sdc,constrained,exceptions,crossings --out build/signoff/cap11
   signoff run signoff/plrx.toml --only electrical --out build/signoff/cap11e

The capture report (``scripts/capture_report.tcl``) gives the test-mode
arrival of each tree and the slack of each class of path. Its port delays
count from a register near the mean in a session of one corner, and
sign-off's from a register near the mean of all three corners, so its hold
figures at the fast corner read up to 20 ps better than sign-off's.

1. Tree arrivals
================

The mean arrival at each tree's registers is given in this table, in test
mode (capture constraints) and in func (functional constraints), with the
offset of each tree's test-mode mean from the clk_core registers' mean.

.. list-table::
   :header-rows: 1

   * - Tree
     - Registers
     - Test mode, slow (ns)
     - Func, slow (ns)
     - Test mode, fast (ns)
     - Func, fast (ns)
   * - clk_core
     - 10,941
     - 3.029 (2.839 to 3.214)
     - 2.611 (2.420 to 2.796)
     - 1.294 (1.212 to 1.362)
     - 1.137 (1.055 to 1.205)
   * - afe_clk
     - 686
     - 2.791 (2.762 to 2.818), offset -0.238
     - 1.294 (1.266 to 1.317)
     - 1.216 (1.205 to 1.260), offset -0.077
     - 0.568 (0.556 to 0.604)
   * - hclk
     - 113
     - 3.119 (3.114 to 3.132), offset +0.089
     - 2.310 (2.305 to 2.323)
     - 1.339 (1.336 to 1.346), offset +0.045
     - 0.980 (0.977 to 0.987)

scan_clk reaches the clk_core multiplexer through its port buffer, so the
whole clk_core tree is 0.42 ns later in test mode than in func at the slow
corner. The repeated feed of release 1.0 (eight sg13g2_buf_16 across the
core) brings scan_clk to the afe_clk
multiplexer at the west end 1.5 ns later than afe_clk, and the delay cells
at the hclk root keep that tree close to clk_core. Both trees already meet
the targets of the specification, section 10.4, at both corners: hclk
within 0.25 ns of the clk_core mean, and afe_clk at or up to 0.25 ns before
it. afe_clk leads by 0.238 ns at the slow corner, close to the edge of its
window but inside it. Sign-off's clocks check held every one of the 11,690
port registers within its bar (worst 0.243 ns off the mean at slow, bar
1.2 ns).

2. Slack by class
=================

Setup and hold of each class of path, in ns, from the capture report, are
given in this table. Failing counts are endpoints. The hold figures are
those of the worst path at each endpoint within 1.0 ns of slack, so a class
without such a path shows "> 1.0".

.. list-table::
   :header-rows: 1

   * - Class
     - Setup, slow
     - Setup, fast
     - Hold, slow
     - Hold, fast
   * - afe_clk into clk_core
     - +17.901
     - +18.861
     - +0.190
     - +0.069
   * - clk_core into afe_clk
     - +38.006
     - +38.933
     - +0.666
     - +0.193
   * - hclk into clk_core
     - +17.416
     - +18.705
     - +0.375
     - +0.144
   * - clk_core into hclk
     - +37.588
     - +38.775
     - +0.673
     - +0.197
   * - Inside clk_core
     - +31.879
     - +36.477
     - +0.173
     - +0.046
   * - Inside afe_clk
     - +16.901
     - +18.517
     - +0.419
     - +0.103
   * - Inside hclk
     - +19.179
     - +19.360
     - +0.421
     - +0.139
   * - Into the clock gates
     - +34.242
     - +37.511
     - > 1.0
     - +0.470
   * - scan_en into registers
     - +2.076
     - +6.833
     - +0.137
     - +0.011
   * - scan_en into clock gates
     - +24.378
     - +27.661
     - > 1.0
     - > 1.0
   * - AFE lanes, rising-edge flops
     - +27.231
     - +28.582
     - > 1.0
     - +0.520
   * - AFE lanes, falling-edge flops
     - +7.246
     - +8.604
     - > 1.0
     - > 1.0
   * - Other inputs
     - +26.068
     - +28.109
     - +0.378
     - +0.113
   * - Outputs
     - +26.372
     - +28.406
     - +0.524
     - +0.153

No class fails in the capture report. Sign-off failed one item, hold in
capture at the fast corner, on two endpoints:

::

   FAIL  slack        56 of 57 items passed, 487 s
           fail hold/capture/fast_1p32V_m40C: -0.008957 ns (at least 0), scan_en to
           u_rs_decoder.correction[10]$_DFFE_PP_/SCE; 2 of 36406 endpoints miss, by 0.01766 ns in all
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  26 of 26 items passed
   PASS  clocks       21 of 21 items passed
   PASS  sdc          32 of 32 items passed
   PASS  crossings    12 of 12 items passed

and the electrical check failed on the scan enable:

::

   FAIL  electrical   27 of 28 items passed, 604 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en

3. Diagnosis
============

The trees are where the plan wants them, and no crossing between the former
domains fails. The crossings from afe_clk into clk_core, which the plan
expected to be the users of hold repair, keep +0.069 ns at the fast corner,
because the afe_clk tree leads by only 0.08 ns there.

Both failures are on scan_en, which release 1.1 held in every mode. The port
drives four loads with no buffer, and a register of the Reed-Solomon
decoder, clocked 0.11 ns after the reference register at the fast corner,
sees scan_en fall 45 ps after the port. Sign-off wants a buffer at every
port that switches, and scan_en switches in capture.

The worst setup figures belong to scan_en too. Its distribution from the
port to the falling-edge lane flops at the west end is a string of about
twenty small inverters and buffers, left by the flow's repair, and
takes 6.3 ns at the slow corner against the 9.5 ns that half a period
leaves after the 10 ns input delay (+2.09 ns in sign-off). That passes and
was not changed. No setup path fails, so the constraints show no fault.

4. Decision
===========

The feeds stay as they are, since both trees meet their targets at both
corners. The clock stage gives scan_en a port buffer like every other
switching port (commit e00314d), and the ECO stage times capture beside
func and shift on the extracted parasitics and repairs hold where a capture
path still fails, with lane, reset and scan connection nets held from the
repair. The layout is built again from the clock stage, in a clean build
folder, as release 1.2.
