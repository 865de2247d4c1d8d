top-place-12: the top from a clean checkout with the tile's own views
====================================================================

The earlier top placements (top-place-8 to -11) used a stand-in tile of
60.48 x 86.40 um. This run is the CI flow from a clean checkout, in which
the tile is built first and the top reads the reshaped tile's own LEF and
timing views (60.05 x 85.86 um). The die follows from them::

    die 234.036 x 374.490 um, tiles 41245.8 um2, free 46398.4 um2
    own cells 18567.0 um2, macros 8988.7 um2, utilization 59.4% (target 62 +- 3)
    channel t0-t1 2.160 um
    pins 923, 923 on the south edge
    scan chains 49, 565 to 566 flops, spread 0.2%
    check_top_floorplan: passed

.. list-table::
   :header-rows: 1

   * - figure
     - top-place-10 (stand-in tile)
     - top-place-12 (tile's views)
   * - setup WNS, slow, func/capture/bist
     - +8.1 ps
     - +5.2 ps
   * - setup WNS, slow, shift
     - +776 ps
     - +702.5 ps
   * - hold WNS, fast, before the tree
     - -1.1 ps (bist)
     - -4.8 ps (bist), +2.8 ps elsewhere
   * - utilization
     - 59.4%
     - 59.4%

The early sign-off run on this placement passed placement, exceptions,
constrained (33 of 33) and sdc (40 of 40) in all four modes, and the
equivalence checker proved the synthesized netlist equal to the RTL (40
boxes compared at their pins). Global routing was not run on this
placement; top-place-10's 32,257 overflow in the spine's middle is the last
routing figure. The utilization stays under the 62% target because the
floorplan sizes the die with 30% growth for placement, and placement added
less.
