top-signoff-1: the whole sign-off run on the top's first routed layout
=======================================================================

``signoff run signoff/tahoma_tvp.toml -j 4 -D tile_report=build/signoff_tile_final/report.json``
on the layout of top-route-2 (6_final.def and the GDS merged with the
tile's), with the tile's whole run tile-signoff-9 as its level below. The
verdict lines as they stood when this record was written (the run had
not ended; checks not listed had not reported)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    FAIL  antenna      0 of 1 items passed, 76 s
    PASS  size         2 of 2 items passed, 113 s
    OPEN  placement    3 of 4 items passed, 120 s
    PASS  design       14 of 14 items passed, 124 s
    OPEN  structure    5 of 7 items passed, 141 s
    FAIL  grid         7 of 8 items passed, 229 s
    OPEN  crossings    16 of 17 items passed, 1643 s
    OPEN  lvs          5 of 7 items passed, 2005 s
    PASS  coverage     9 of 9 items passed, 2496 s
    FAIL  macros       11 of 12 items passed, 2931 s
    PASS  bench        16 of 16 items passed, 3402 s
    FAIL  power        5 of 6 items passed, 4071 s
    OPEN  ir           0 of 2 items passed, 4073 s

What they say
-------------

* lock, size, design, coverage and bench (16 of 16) pass; antenna, grid,
  macros and power fail only on their pending rows, which were written
  before a layout existed and are now removed: their items pass
* ir: the bump points of the configuration lie on no M9 wire of their net.
* placement: 7 cells stand outside their regions after the tree's repair.
* structure: AHB's constant HREADYOUT and HRESP and 30 unread AHB inputs
  need allow entries with their reasons.
* crossings: the scan stitch put a lockup latch behind the first stage of
  a TAP status synchronizer (u_tap.u_status_sync.stage1[0]).
* lvs: 668 shorts and 2 open nets, from the router's unfinished passes.

The project's own checks on the same final netlists (build/signoff/):

::

    cell_mix tahoma_tvp: 127,317 cells, hold buffers 14,105 (5.79% of cell area), SLVT 10.29%: PASS
    scan_shift tahoma_tvp: 105 chains, longest 566, 59,743 bits compared, 0 mismatches, test mode held: PASS
    bist_netlist (bench run tap on both final netlists): PASS
    xcheck on the final netlists: m_axis_tvalid and m_axis_tlast unknown after reset (11,706 samples): FAIL
    flat timing: stops, 2 drivers partly without parasitics (the two open nets): FAIL
