top-place-3 to top-place-5: gates in their strips, and the band's registers
===========================================================================

top-place-3 put each bank's gates into its tile's strip along with its
registers. A gate joins a strip when its small nets (16 pins at most) reach
that strip's registers only and no unit of the band or the spine's middle;
three rounds took in 25,757 gates, about 3,200 a tile. The wire demand of
the global route fell by 44% and the overflow by 98%.

::

    top regions: round 1, 21950 gates join their strips
    M6              926205        378886           40.91%             2 /  0 / 2873
    Total          6860383       2282508           33.27%            13 /  6 / 8658

The overflow that was left lay in the channels between the tiles, where
the repair had strung buffers for long vertical nets along the short rows
there, and at the tiles' pin edges. Timing lost 106 ps, on the input
stream: its registers had been placed 200 to 330 um up the spine, since the
output stream fills the band, and a 306 ps input budget leaves no time for
the trip.

top-place-4 cut the rows out of the channels and held the input stream's
registers in the band under the spine. The critical path then moved to
``s_axis_tvalid``, which the fill sequencer's state reads straight from its
pin, and top-place-5 held the sequencer in the band too. Both runs routed
worse than top-place-3 at the band's corners, where the output lanes leave
the spine for their pins under the tiles, and the last misses were the
output stage's selects and muxes, 60 to 110 um from their pins.

.. list-table::
   :header-rows: 1

   * - figure
     - top-place-3
     - top-place-4
     - top-place-5
   * - func setup WNS, slow
     - -88.9 ps (input stream)
     - -157.4 ps (``s_axis_tvalid``)
     - -68.1 ps (output selects)
   * - func setup TNS
     - -3.87 ns
     - -8.70 ns
     - -0.82 ns
   * - shift setup WNS
     - +536 ps
     - +263 ps
     - +685 ps
   * - hold WNS, fast, worst mode
     - +0.1 ps
     - -0.9 ps (bist)
     - -1.0 ps (bist)
   * - global route overflow (adjusted)
     - 8,658
     - 31,933
     - 62,007
   * - own cell area
     - 18,192 um2
     - 18,380 um2
     - 18,308 um2

Each change here moved the worst path to the next unit that the plan puts
in the band, so the placement itself varies by tens of picoseconds from
run to run. None of these runs had the scan crossings bounded in the flow's
repair, which still spent effort on them.
