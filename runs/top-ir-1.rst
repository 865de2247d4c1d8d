top-ir-1: the top's static drop at 1.6 mW a macro, on the final layout
======================================================================

Sign-off's ir check can't judge the top at the specification's macro power
(signoff/pending), so ``make checks-ir`` stands in for it. We ran it with
``make checks-selftest-ir`` on the clean build of make-signoff-1, which is
top-route-10 after its ECO, with the top's sign-off run top-signoff-7 and
the tile's tile-signoff-10::

    make checks-ir checks-selftest-ir THREADS=2 \
        CHECKS_TOP_OUT=/var/cache/tahoma-tvp/clean_build/signoff/tahoma_tvp \
        CHECKS_BLOCK_OUT=/var/cache/tahoma-tvp/clean_build/signoff/tvp_fill_tile \
        CHECKS_TOP_BUILD=/var/cache/tahoma-tvp/clean_build/tahoma_tvp \
        CHECKS_BLOCK_BUILD=/var/cache/tahoma-tvp/clean_build/tvp_fill_tile

The check fails on the top's share of the limit. The whole run took 25 s,
about 6 s for each net's estimate::

    FIGURE ir_tile_power_mw 12.18
    NOTE ir estimate VDD: 235.6 mW over 269471 instances (8 tiles at 12.18 mW, 32 macros at 1.60 mW), 240 sources
    FIGURE ir_top_VDD_pct 1.88
    FIGURE ir_top_VDD_mv 13.14
    NOTE worst VDD drop at PHY_EDGE_ROW_1254_6_Left_6619 (166.644, 339.930), of 269471 instances
    FIGURE ir_tile_VDD_pct 0.34
    FIGURE ir_total_VDD_pct 2.77
    FIGURE ir_top_VSS_pct 1.92
    FIGURE ir_top_VSS_mv 13.45
    NOTE worst VSS drop at PHY_EDGE_ROW_1251_4_Right_6877 (145.638, 339.120), of 269471 instances
    FIGURE ir_tile_VSS_pct 0.34
    FIGURE ir_total_VSS_pct 2.82
    MISS ir_top_VDD_pct 1.88 is over 1.6
    MISS ir_top_VSS_pct 1.92 is over 1.6
    CHECK ir_drop VDD VSS FAIL

The figures that the project quoted so far, 1.5% and 1.4% (top-route-8),
came from the placed top. That database has no clock tree and none of the
later repair's buffers, so about 23 mW of the power found no cell to draw
it. The same estimate on the clean build's placed database gives the old
figures again:

.. list-table::
   :header-rows: 1

   * - database and power
     - powered instances
     - power
     - VDD
     - VSS
   * - placed (``3_place.odb``), 1.6 mW a macro, unnamed cells at 0
     - 117,962
     - 212.7 mW
     - 1.57%
     - 1.39%
   * - final (``6_final.odb``), 1.6 mW a macro (the check)
     - 269,471
     - 235.6 mW
     - 1.88%
     - 1.92%
   * - final, each macro at its table power and 1.6 mW more, as sign-off
       counts
     - 269,471
     - 494.4 mW
     - 3.68%
     - 4.00%

On that last power sign-off's own ir check read 3.05% and 3.26%
(top-signoff-7), so the router's analysis reads 15 to 23% higher on this
layout, most at the macros' pins. If the ratio holds at 1.6 mW a macro,
sign-off's analysis would put the top at about 1.6%, so the miss is narrow
and may belong to the estimate. Sign-off can't be run at that power, so this
stays unproven. The two levels together, at 1.25 times the power, give
2.77% and 2.82% against the specification's 3%.

At 1.6 mW a macro the worst drop no longer sits at the macros' pins. The
highest points are in the spine just north of the macros' top row
(y = 339 to 340 um, x = 145 to 167 um), next to the macros' clock buffers,
but only 1.3 mW is drawn in a 40 by 16 um window around them. Squares of 10 um with a
worst drop of 11 to 13 mV lie all over the spine, so the drop comes from
the spine's grid as a whole rather than from one cluster of cells. Lowering
it needs more strap over the spine below M8, which cost setup and tracks
in top-route-7 and -8.

Both bad cases failed as expected. One VDD bump at the die's south-west
corner gave 70.4% (exit 1), and a power table with a torn line ended with
exit 2 before the database was read. Probes that were not kept as cases
also ended with exit 2: an estimate command that exits 1, a database cut
short, the clean build's link ``6_final.odb`` (it points to a folder that is
gone, so the check reads the flow's results folder instead), a tile report without
its ir check, a time-out and a voltage file with an unparsed line.

Not run: ``make signoff`` with the new check, the other cases of
``make checks-selftest-timing`` (the flat-timing and BIST cases), and any
grid change.
