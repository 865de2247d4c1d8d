top-place-6 and top-place-7: the output stage, and the scan crossings bounded
=============================================================================

The misses of top-place-5 were the output stage's paths: a lane's two
output words, the half-lane select and the 2:1 mux sat 60 to 110 um from
the lane's pins, and the 272 ps output budget leaves 388 ps for the
register, the select's fan-out of 14, the mux and the wire.

top-place-6 held each lane's output words and selects in a region over its
own 28 pins, 9.7 by 18.4 um. The band under the spine also holds the input
stream, the sequencer and about 900 port buffers, and it overfilled:
legalization moved cells up to 145 um, and port buffers and the output
inverters landed in the spine's middle, 100 um from their pins.

::

    max displacement          144.7 u
    u_stream_out.g_skid[12].g_out[0].word[19]$_DFF_P_/QN   207.2
    _095473_/Y (INVxp67_ASAP7_75t_R)                        437.2   (at 133.7, 99.9)
    -910.5   slack (VIOLATED)

top-place-7 dropped those regions and kept what top-place-6 had added to
the constraints. Where a chain changes clock domain, the SI path after the
lockup latch is now bounded by one shift period in the functional modes
and in the flow, instead of being cut, which sign-off's constrained check
had failed. The flow also reads its SDC again before the timing repair,
because the stage's SDC is written before the chains exist and lost these
bounds. Its placement is that of top-place-5 (only the repair differs), and
the repair left only the output selects short.

.. list-table::
   :header-rows: 1

   * - figure
     - top-place-5
     - top-place-6
     - top-place-7
   * - func setup WNS, slow
     - -68.1 ps
     - -910.5 ps
     - -51.1 ps
   * - func setup TNS
     - -0.82 ns
     - -109 ns
     - -0.35 ns
   * - shift setup WNS
     - +685 ps
     - +711 ps
     - +513 ps
   * - hold WNS, fast, worst mode (before the tree)
     - -1.0 ps
     - -0.5 ps
     - -2.2 ps
   * - global route overflow (adjusted)
     - 62,007
     - 27,789
     - 62,007
   * - own cell area
     - 18,308 um2
     - 18,103 um2
     - 18,648 um2

The overflow of top-place-5 and -7 lies at the band's ends, where the
output lanes leave the spine for their pins under the tiles.
