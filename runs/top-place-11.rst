top-place-10 and top-place-11: the placement kept, and narrower strips tried
============================================================================

top-place-10 is top-place-8 again (the placement is the same, cell for
cell) with the scan crossings' bounds written into the stage's SDC, which
the repair reads back. The flow's own summary now reads +8.1 ps of setup
and +1.6 ps of hold and passes its gate, the floorplan check passes, and
the scan chains shift in simulation. This is the placement left in
``build/tahoma_tvp``.

::

    check_top_floorplan: passed (59.4% utilization, channels 2.16 um, pins in order, 49 chains of 565 to 566)
    FIGURE scan_chains 105 ... FIGURE scan_mismatches 0 ... CHECK scan_shift tahoma_tvp PASS
    early run: lock, placement, exceptions, constrained, sdc passed; crossings 17 of 17 passed

Its overflow sits in the spine's middle, which is denser than the strips
beside it. top-place-11 narrowed the strips from 20.52 to 17.28 um, which
widens the middle by 6.5 um. That took the overflow from 32,257 to 13,609,
but the bank write mask into the macro, the one path that sets the clock
here, lost 35 ps of setup, and the repair that sped it up left it 19.9 ps
short of the macro's 50 ps hold before the tree. The flow's gate fails on
both, so the 20.52 um strips stay until the tree's early tap of the macro
clocks is in and the path can be judged with it.

.. list-table::
   :header-rows: 1

   * - figure
     - top-place-10
     - top-place-11
   * - func setup WNS, slow
     - +8.1 ps
     - -27.0 ps
   * - func setup TNS
     - 0
     - -0.13 ns
   * - hold WNS, fast (before the tree)
     - +4.0 ps (bist -1.1 ps)
     - -19.9 ps (macro write mask)
   * - global route overflow (adjusted)
     - 32,257
     - 13,609
   * - largest overflow on an edge, H / V
     - 22 / 14
     - 13 / 10
   * - global route overflow (0.25 on every layer)
     - 74,166
     - not run
   * - own cell area
     - 18,311 um2
     - 18,420 um2

Detailed routing was not started: neither placement routes globally
without overflow.
