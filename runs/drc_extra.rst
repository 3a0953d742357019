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
