tile-route-7: a taller tile, with its pins on M4 and M6
=======================================================

The top's floorplan stacks four tiles in each column beside the spine. With
the square tile of tile-route-6 the spine was too narrow, and the top's
global route overflowed in the spine and at the tiles' pin edges. A trial
with a stand-in tile of the same area, about 60 x 86 um, filled the column
and cut the overflow from 53% to 22% of the die. The tile's core is now 1.44
times as tall as it is wide (``FLOORPLAN_ASPECT`` in the tile's config.mk),
still sized from the synthesized area at 70%. The netlist is the same as
tile-route-6's (21,094 cells).

The pins keep their ordered groups along the east edge, which is now the
longer one. We also put them on M4 and M6 by turns. Given both layers, the
pin placer put all 558 pins on M4, so the pin script now spreads each group
evenly over its stretch and fixes every pin, alternating the layers. That
gives 279 pins on each layer, about 0.29 um apart on a layer. In the top's
trial routing M7 was the least used layer, and an M6 pin can be reached from
M7 with a single via, where every M4 pin needed a via stack through M6 and
M5 at the edge.

The first layout kept the grid as it was, with the strap pairs counted from
the core's lower left corner (+5.5 ps of setup, +9.5 ps of hold and 607
hold buffers in the flow). It went through the whole sign-off run
(tile-signoff-7), which passed every layout and timing check but read 0.54%
of drop, against 0.36% on the square tile. The worst cells sat in the 3.3 um
of rows between the last M5 pair and the pin edge, fed from one side only::

    pass drop/VSS 0.53971 % (at most 0.8), 3.78 mV at clkbuf_3_1__f__03927_ (58.374, 72.36)

The grid script now centres the pairs on the core, at the same 5.4 um pitch.
That leaves 1.8 um of rows beyond the outer M5 pairs and 1.0 um beyond the
outer M6 pairs, and 16 pairs of M6 straps (the supply pins). The layout was
built again from synthesis, which ran again only because the top's scan
chain count in ``tvp_pkg`` changed, and gave the same cells and area.

At placement the only misses were the lockup latches' paths to
``scan_out`` with ideal clocks (-29.4 ps), as before the tree moves the
latches up. Global routing had no overflow, with 25% of the resources used
and the busiest spot at 94% of what detailed routing can fill::

    Total           619234        154744           24.99%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (38.8, 47.9) (41.0, 50.2) um: 94% of what detailed routing can fill; 0.0% of the die is above 100%.
    [INFO DRT-0199]   Number of violations = 0.

``make views`` now also writes ``tvp_fill_tile_typ.lib`` from the typical
libraries, in a session of its own like the other two. The flow from the
floorplan to the views takes about 7 minutes on 4 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - tile-route-6
     - tile-route-7
   * - die
     - 73.17 x 70.20 um
     - 60.05 x 85.86 um
   * - pins
     - 558 on M4, 68.2 um of edge
     - 279 on M4 and 279 on M6, 83.9 um of edge
   * - placed utilization
     - 69.6%
     - 69.5%
   * - setup WNS at placement
     - -30.7 ps
     - -29.4 ps
   * - setup WNS, final (flow)
     - +8.9 ps
     - +5.0 ps
   * - hold WNS, final (flow)
     - +9.8 ps
     - +9.0 ps
   * - skew at the registers, slow and fast
     - 10.6 and 7.0 ps
     - 9.2 and 6.7 ps
   * - lockup latches, from the falling edge, slow
     - 153 to 155 ps
     - 160 to 171 ps
   * - hold buffers
     - 763 (1.9%)
     - 801 (2.0%)
   * - SLVT share of the cells
     - 7.5%
     - 7.9%
   * - global route wire length, overflow
     - 129,656 um, 0
     - 129,184 um, 0
   * - router violations
     - 0
     - 0
   * - longest scan hop
     - 19.2 um
     - 20.0 um
   * - cell area
     - 3,462 um2
     - 3,457 um2

The worst setup path of the flow is ``scan_lockup_2`` to ``scan_out[2]``
(+5.0 ps), the latest of the seven latches on its tree net. The register
paths have +12.0 ps and more. The floorplan check passes (16 of 16), and
``make test-checks`` sees its bad cases fail. Its moved-pin case had matched
only ``PLACED`` pins and now takes the fixed ones too, and it fails if a bad
case can't be made.
