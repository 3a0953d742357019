..
   ============================================================================
   drc_extra.rst
   DRC runs with the kit's extra rules
   ============================================================================

==============================
DRC with the Kit's Extra Rules
==============================

Sign-off runs the kit's main deck and, on a block of this size, leaves the
extra rules out (``[decks] extra_rules = false``), as a release does. In
the first whole run they had not ended after more than two and a half
hours. They were therefore run on their own, through sign-off's drc check
alone, from a copy of the sign-off configuration in the build folder that
sets ``extra_rules = true`` and ``patience = 10`` and points at a copy of
the GDS and DEF::

   signoff run build/plrx_extra.toml --only drc --out build/signoff/drc_extra2 -j 4

The check splits the extra rules into six parts, runs four at a time, each
in flat mode on one core, and runs the main deck (front end, back end,
wells) beside them.

1. Run drc_extra2, layout of run full3
======================================

The run read the GDS of run full3 (commit 0448252) and ended after 105
minutes with no marker. Part extra0, which a run in the previous session
had stopped unfinished after 110 minutes, ended in 94 minutes. Its lines
are these.

::

   PASS  drc          3 of 3 items passed, 6293 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked

The time of each part is given in this table, from the deck's own logs.

.. list-table::
   :header-rows: 1

   * - Part
     - Minutes
     - Markers
   * - extra0
     - 94
     - 0
   * - extra1
     - 16
     - 0
   * - extra2
     - 34
     - 0
   * - extra3
     - 35
     - 0
   * - extra4
     - 61
     - 0
   * - extra5
     - 21
     - 0
   * - Main deck (front end, back end, wells)
     - 13, 14, 12
     - 0

2. Run drc_extra_rel, release layout
====================================

The run read the GDS of the release layout (commit 51e98b5, GDS md5
cb6a41c4fb3d69fe14495d8c135ec95b), copied aside when ``make gds`` had
written it, and ran beside the whole runs full4 and release1. It ended
after 113 minutes with no marker. Its lines are these.

::

   PASS  drc          3 of 3 items passed, 6773 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked

The time of each part is given in this table.

.. list-table::
   :header-rows: 1

   * - Part
     - Minutes
     - Markers
   * - extra0
     - 102
     - 0
   * - extra1
     - 16
     - 0
   * - extra2
     - 32
     - 0
   * - extra3
     - 31
     - 0
   * - extra4
     - 56
     - 0
   * - extra5
     - 19
     - 0
   * - Main deck (front end, back end, wells)
     - 14, 21, 14
     - 0

An earlier start of this run with two cores ran the extra rules as one
deck. It was stopped after about twelve minutes and started again with four, which
splits them into the six parts above.

3. Run drc_extra11, release 1.1 layout
======================================

The run read a copy of the GDS and DEF of the release 1.1 layout, the one
that runs full5 and release1.1 signed off (commit 40bfc8e), from a copy of
the configuration with the same two changes::

   signoff run build/plrx_extra11.toml --only drc --out build/signoff/drc_extra11 -j 4

It ended after 120 minutes, beside both whole runs of release 1.1, with no
marker in any of the six parts or in the main deck. Part extra0 again took
longest, 105 minutes. Its lines are these.

::

   PASS  drc          3 of 3 items passed, 7213 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked

4. Run drc_extra13, release 1.3 layout
======================================

The run read a copy of the GDS and DEF of the release 1.3 layout, the one
that runs full8 and release1.3 signed off (GDS md5
7e197552afd8592d5e31a84e9a58d9a4, DEF md5
5daa695e11edb21ab1d2c31affc152bf, copied aside when ``make gds`` had
written them at commit 004e513), from a copy of the configuration with the
same two changes::

   signoff run build/plrx_extra13.toml --only drc --out build/signoff/drc_extra13 -j 4

It ended after 70 minutes, beside run full8 and the measurement sessions
of this release, with no marker in any of the six parts or in the main
deck. Its lines are these.

::

   PASS  drc          3 of 3 items passed, 4172 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked

The deck's logs of this run give no run time, so the end of each part is
given in this table from the time of its marker database; the parts
started at 15:31, four at a time, and each started when another ended.

.. list-table::
   :header-rows: 1

   * - Part
     - Ended
     - Markers
   * - extra1
     - 15:41
     - 0
   * - extra2
     - 15:52
     - 0
   * - extra3
     - 16:02
     - 0
   * - extra4
     - 16:05
     - 0
   * - extra5
     - 16:05
     - 0
   * - extra0
     - 16:33
     - 0
   * - Main deck (wells, front end, back end)
     - 16:10, 16:14, 16:19
     - 0

5. Run drc_extra14, release 1.4 ECO layout
==========================================

The run read a copy of the GDS and DEF of the release 1.4 ECO layout, the
one that runs full10 and release1.4 signed off (GDS md5
8e8204e9828596ce5789bfc5289b0a50, DEF md5
181c8f272319a74133685fe5ccca375f, copied aside when ``make eco_gds`` had
written them), from a copy of the ECO configuration
(``signoff/plrx_eco.toml``) with the same two changes::

   signoff run build/plrx_eco_extra14.toml --only drc --out build/signoff/drc_extra14 -j 4

It ended after 49 minutes, beside run full10, with no marker in any of the
six parts or in the main deck. Its lines are these.

::

   PASS  drc          3 of 3 items passed, 2959 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked

The end of each part is given in this table from the time of its marker
database; the parts started at 22:33, four at a time, and each started
when another ended.

.. list-table::
   :header-rows: 1

   * - Part
     - Ended
     - Markers
   * - extra1
     - 22:41
     - 0
   * - extra2
     - 22:48
     - 0
   * - extra3
     - 22:55
     - 0
   * - extra4
     - 22:56
     - 0
   * - extra5
     - 22:57
     - 0
   * - extra0
     - 23:17
     - 0
   * - Main deck (wells, front end, back end)
     - 23:01, 23:03, 23:08
     - 0

A first start of this run stopped at once, because the ECO configuration's
design file was being written by run full10's make at that moment; it was
started again two minutes later.

6. Run drc_extra15, release 1.5 layout
======================================

The run read a copy of the GDS and DEF of the release 1.5 layout, the one
that runs full12 and release1.5 signed off (GDS md5
128e15812b26adbe4af0198f4bd9ddeb, DEF md5
0b8fb87213d4dc3773d762029dee4986, copied aside when ``make gds`` had
written them), from a copy of ``signoff/plrx.toml`` with the same two
changes::

   signoff run build/plrx_extra15.toml --only drc --out build/signoff/drc_extra15 -j 4

It ended after 58 minutes, beside runs full12 and release1.5, with no
marker in any of the six parts or in the main deck. Its lines are these.

::

   PASS  drc          3 of 3 items passed, 3457 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked

The end of each part is given in this table from the time of its marker
database; the parts started at 23:16, four at a time, and each started
when another ended.

.. list-table::
   :header-rows: 1

   * - Part
     - Ended
     - Markers
   * - extra1
     - 23:24
     - 0
   * - extra2
     - 23:30
     - 0
   * - extra3
     - 23:38
     - 0
   * - extra4
     - 23:39
     - 0
   * - extra5
     - 23:39
     - 0
   * - extra0
     - 00:07
     - 0
   * - Main deck (wells, front end, back end)
     - 23:46, 23:48, 23:54
     - 0

7. Not Checked
==============

The memories are the kit's black boxes in every run, and density was not
checked, since the block draws no metal fill. The extra rules are not part
of the sign-off verdict of any whole run.
