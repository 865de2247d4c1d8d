top-ir-2: the static drop at 1.6 mW a macro on top-route-11
===========================================================

``make checks-ir`` on top-route-11's final database, with the instance
powers of its whole sign-off run (top-signoff-9) and the tile's own power
(12.18 mW, tile-signoff-12), took 25 s on 2 threads::

    NOTE ir estimate VDD: 237.8 mW over 268390 instances (8 tiles at 12.18 mW, 32 macros at 1.60 mW), 240 sources
    FIGURE ir_top_VDD_pct 1.44
    FIGURE ir_top_VSS_pct 1.62
    NOTE worst VSS drop at PHY_EDGE_ROW_1377_6_Left_6742 (166.644, 373.140), of 268390 instances
    FIGURE ir_total_VDD_pct 2.23
    FIGURE ir_total_VSS_pct 2.44
    MISS ir_top_VSS_pct 1.62 is over 1.6
    CHECK ir_drop VDD VSS FAIL

.. list-table::
   :header-rows: 1

   * - layout
     - grid
     - VDD
     - VSS
     - sign-off's own figure (about 9.7 mW a macro)
   * - top-route-10 (top-ir-1)
     - 1.8 um mesh, M5 pairs every 5.4 um
     - 1.88%
     - 1.92%
     - 3.05% and 3.26%
   * - top-route-11
     - 2 um mesh, M5 pairs every 2.7 um, M7 straps over the spine
     - 1.44%
     - 1.62%
     - 2.48% and 2.54%

The grid of top-grid-1 took 0.44 and 0.30 points off, and VDD now meets
the top's 1.6%. VSS misses it by 0.02 points. Its worst point lies in the
top row at the spine's east edge, beside tile 4. The bumps alternate in
both directions, and the nearest VSS bumps to that corner stand 50 um away
at (120.1, 367.5) and (170.1, 317.5) um, where a VDD bump sits right beside
it at (170.1, 367.5). No further grid change was tried in this run; the two
levels together at 1.25 times the power give 2.23% and 2.44% against the
specification's 3%.
